# Releases 1.2 and 1.3, rebuilt as they were
# Release 1.3 is the metal-only change of release 1.2 (the framing check carried by release 1.2's
# spare cells). Since this tree's constraints, flow and RTL have moved on to the 1.1 GHz base,
# release 1.3 is built whole from its own commit: its RTL, constraints, flow settings, change
# scripts and sign-off configuration, in a folder of its own. That commit in turn builds release
# 1.2 from its commit, so `make base` is release 1.2 and `make eco` release 1.3, each as released.
REL13_COMMIT := a4c212f55a441c22f6f9554922f72a620bffda3d
REL13_DIR := build/release-1.3
REL13_SRC := $(REL13_DIR)/src
REL13_BUILD := $(REL13_SRC)/build
# the change's figures in the record of release 1.3 (runs/2026-12-23-eco-1.3.rst)
REL13_RECORD := patch_gates=93 patch_flops=17 port_buffers=9 hold_delay_stages=11 nets_rerouted=328 \
    cells_added=0 cells_moved_or_changed=0 layers_changed=M1,M2,M3,M4,M5,M6,V1,V2,V3,V4,V5
# The released tree finds release 1.2's commit in this repository's history, so a shallow clone
# can't build either release.
REPO_GIT_DIR = $(shell git rev-parse --absolute-git-dir)
release13 = env -u CLK_PERIOD_PS GIT_DIR=$(REPO_GIT_DIR) $(MAKE) --no-print-directory -C $(REL13_SRC)

.PHONY: base eco signoff-eco views-eco eco-layers eco-selftest eco-record eco-record-selftest

$(REL13_DIR)/commit: FORCE
	@mkdir -p $(@D)
	@echo $(REL13_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# The sources are extracted with the time of extraction, so that the released tree's own stages
# see them as older than nothing it has built; they are extracted again only for a new commit.
$(REL13_DIR)/src.stamp: $(REL13_DIR)/commit
	rm -rf $(REL13_SRC)
	mkdir -p $(REL13_SRC)
	git archive $(REL13_COMMIT) | tar -x -m -C $(REL13_SRC)
	touch $@

base: $(REL13_DIR)/src.stamp
	$(release13) base

eco: $(REL13_DIR)/src.stamp
	$(release13) eco

signoff-eco: $(REL13_DIR)/src.stamp
	$(release13) signoff-eco SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" SIGNOFF_CORES=$(SIGNOFF_CORES)

views-eco: $(REL13_DIR)/src.stamp
	$(release13) views-eco

eco-layers: $(REL13_DIR)/src.stamp
	$(release13) eco-layers > $(REL13_DIR)/eco_layers.log 2>&1 || { tail -20 $(REL13_DIR)/eco_layers.log; exit 1; }
	@grep -E '^(layer|layers changed|components differing|eco_layers)' $(REL13_DIR)/eco_layers.log

eco-selftest: $(REL13_DIR)/src.stamp
	$(release13) eco-selftest

# the rebuilt change against release 1.3's record: spares taken, nets routed again, masks changed
eco-record: eco-layers
	$(CHECKS_PYTHON) scripts/eco_record --figures $(REL13_BUILD)/eco/reports/eco_metal.figures \
	    --spares $(REL13_BUILD)/eco/spares_taken.txt --layers $(REL13_DIR)/eco_layers.log $(REL13_RECORD)

# the comparison must fail on a figure that differs from the record
eco-record-selftest: eco-layers
	! $(CHECKS_PYTHON) scripts/eco_record --figures $(REL13_BUILD)/eco/reports/eco_metal.figures \
	    --spares $(REL13_BUILD)/eco/spares_taken.txt --layers $(REL13_DIR)/eco_layers.log \
	    $(subst nets_rerouted=328,nets_rerouted=327,$(subst M6$(comma)V1,V1,$(REL13_RECORD)))
	@echo "eco-record-selftest passed: the comparison failed on a count of nets and a list of masks that differ"
