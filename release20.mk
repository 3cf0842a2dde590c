# Release 2.0, rebuilt as it was
# Release 2.0 is built whole from its own commit in a folder of its own, as releases 1.2 and 1.3
# are, and its final DEF is held to that of the release.
REL20_COMMIT := 2b5b4b62bc9622b5e64c23c28367faffc1076b57
REL20_DIR := build/release-2.0
REL20_SRC := $(REL20_DIR)/src
REL20_DEF := $(REL20_SRC)/build/flow/final.def
# the final DEF of release 2.0 in the record of its rebuild (runs/2026-12-23-release-2.0-rebuild.rst)
REL20_DEF_SHA256 := 599275e75626dd0fbc3bc6b2ca13ebfa479aaafdf378d08d8039dae6fe359210
release20 = env -u CLK_PERIOD_PS GIT_DIR=$(REPO_GIT_DIR) $(MAKE) --no-print-directory -C $(REL20_SRC) \
    FLOW_CPUS=$(FLOW_CPUS) FLOW_THREADS=$(FLOW_THREADS)

# $(call release20_compare,DEF,SHA256)
release20_compare = ( test -f $(1) || { echo "release-2.0: FAIL, $(1) is missing"; exit 1; }; \
    hash=$$(sha256sum $(1) | cut -d ' ' -f 1); echo "release-2.0: final DEF $(1) sha256 $$hash"; \
    if test -n "$$hash" && test "$$hash" = "$(2)"; then echo "release-2.0: PASS, the final DEF of release 2.0"; \
    else echo "release-2.0: FAIL, release 2.0 has $(2)"; exit 1; fi )

.PHONY: release-2.0 release-2.0-selftest

$(REL20_DIR)/commit: FORCE
	@mkdir -p $(@D)
	@echo $(REL20_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# Extracted with the time of extraction, so that the released tree's stages see the sources as
# older than all they have built, and extracted again only for a new commit.
$(REL20_DIR)/src.stamp: $(REL20_DIR)/commit
	rm -rf $(REL20_SRC)
	mkdir -p $(REL20_SRC)
	git archive $(REL20_COMMIT) | tar -x -m -C $(REL20_SRC)
	touch $@

release-2.0: $(REL20_DIR)/src.stamp
	$(release20) build/flow/final.def
	@$(call release20_compare,$(REL20_DEF),$(REL20_DEF_SHA256))

# The reference with its last digit changed must fail, as must a missing DEF. The release's own
# reference must pass, so that a comparison failing on everything is caught too.
release-2.0-selftest:
	@test -f $(REL20_DEF) || { echo "release-2.0-selftest: $(REL20_DEF) is missing, run make release-2.0 first"; exit 1; }
	@$(call release20_compare,$(REL20_DEF),$(REL20_DEF_SHA256))
	@wrong=$$(echo $(REL20_DEF_SHA256) | sed 's/0$$/1/;t;s/.$$/0/'); echo "release-2.0-selftest: reference $$wrong"; \
	    ! $(call release20_compare,$(REL20_DEF),$$wrong)
	@rm -rf $(REL20_DIR)/selftest
	@! $(call release20_compare,$(REL20_DIR)/selftest/final.def,$(REL20_DEF_SHA256))
	@echo "release-2.0-selftest passed: the comparison failed on a reference one digit off and on a missing DEF"

# Logic other than the memory clock gates, held to release 2.0's RTL
# A synthesized netlist is proved equal to a reference made from release 2.0's RTL. It held for
# this tree up to release 3.0 (CI of commit 6ee1b3e); the mends of release 3.1 change the function
# on purpose, so the check is out of CI. The memory clock gates are the one intended change: in a copy of the netlist each gate's
# output is tied to its clock input (scripts/bypass_memory_gates), since release 2.0 clocks the
# memories from `clk` itself, and the gates are proved apart on this tree's RTL (make gate-proof).
EQUIV20_DIR := build/equiv-release-2.0
EQUIV20_SRC := $(EQUIV20_DIR)/src
REL20_SOURCES = $(addprefix $(EQUIV20_SRC)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(EQUIV20_SRC)/design.json))

# release 2.0's RTL and design description alone, apart from the whole tree that make release-2.0
# extracts, so that both can run side by side
$(EQUIV20_DIR)/src.stamp: $(REL20_DIR)/commit
	rm -rf $(EQUIV20_SRC)
	mkdir -p $(EQUIV20_SRC)
	git archive $(REL20_COMMIT) rtl design.json | tar -x -m -C $(EQUIV20_SRC)
	touch $@

.PHONY: equiv-release-2.0 equiv-release-2.0-selftest

equiv-release-2.0: $(EQUIV20_DIR)/equiv.passed

$(EQUIV20_DIR)/equiv.passed: $(EQUIV20_DIR)/src.stamp $(SYNTH_NETLIST) scripts/bypass_memory_gates tools/tools.mk tools/equiv_job.yaml
	@test -n "$(LIBERTY_FILES)" || { echo "no Liberty files were found for the reference"; exit 1; }
	@rm -rf $@ $(EQUIV20_DIR)/in $(addprefix $(EQUIV20_DIR)/equiv.,yaml out log json time)
	@mkdir -p $(EQUIV20_DIR)/in
	$(call equiv_reference,$(EQUIV20_DIR)/in/ref.v,$(DESIGN_TOP),$(LIBERTY_FILES),$(EQUIV_REMOVED_PORTS),$(REL20_SOURCES),$(EQUIV20_DIR)/reference.log) \
	    || { tail -20 $(EQUIV20_DIR)/reference.log; exit 1; }
	scripts/bypass_memory_gates $(SYNTH_NETLIST) $(EQUIV20_DIR)/net_bypassed.v --expect $(GATED_MEMORY_CLOCKS)
	tools/netlist_copy.py $(EQUIV20_DIR)/net_bypassed.v $(EQUIV20_DIR)/in/net.v $(addprefix --drop-port ,$(EQUIV_REMOVED_PORTS))
	cp -r $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $(EQUIV20_DIR)/in
	$(call equiv_job,$(EQUIV20_DIR)/equiv.yaml,net.v,equiv,$(DESIGN_TOP),$(LIBERTY_FILES),$(EQUIV_CLOCKS),$(EQUIV_CONSTANTS))
	$(call equiv_job_needs,$(SYNTH_DIR)/hints/hints.lec,$(EQUIV20_DIR)/equiv.yaml)
	(cd "$$(realpath $(EQUIV20_DIR))" && $(call timed,equiv.time) $(call equiv_check,equiv.yaml,equiv.out)) \
	    || { tail -3 $(EQUIV20_DIR)/equiv.out; exit 1; }
	grep -h '$(equiv_verdict)' $(EQUIV20_DIR)/equiv.log > $@
	@echo "equiv-release-2.0: $$(cat $(EQUIV20_DIR)/equiv.time)"; cat $@

# the comparison must fail on the netlist with one flop's data inverted
equiv-release-2.0-selftest: $(EQUIV20_DIR)/equiv.passed
	@rm -f $(EQUIV20_DIR)/planted.*
	tools/netlist_copy.py $(EQUIV20_DIR)/in/net.v $(EQUIV20_DIR)/in/planted.v --invert-data $(EQUIV_INVERTER) --flop $(EQUIV_PLANTED_FLOP)
	$(call equiv_job,$(EQUIV20_DIR)/planted.yaml,planted.v,planted,$(DESIGN_TOP),$(LIBERTY_FILES),$(EQUIV_CLOCKS),$(EQUIV_CONSTANTS))
	(cd "$$(realpath $(EQUIV20_DIR))" && { $(call equiv_check,planted.yaml,planted.out); test $$? -eq 1; }) \
	    || { tail -3 $(EQUIV20_DIR)/planted.out; echo "the planted fault was not found"; exit 1; }
	@grep -h '$(equiv_verdict)' $(EQUIV20_DIR)/planted.log
	@echo "equiv-release-2.0-selftest passed: the inverted flop data was found"
