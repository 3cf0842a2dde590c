# metal-only change of the release 1.2 base
# The base is rebuilt from its own commit, in a folder of its own, and the change is applied to a
# copy of its routed database.
BASE_COMMIT := 1db935d8fb6e44e04a8918d5a6d9d2e6daac764a
BASE_DIR := build/base
BASE_FLOW := $(BASE_DIR)/src/build/flow
ECO_DIR := build/eco
ECO_CONFIG := signoff/bunting_hce_eco.toml
ECO_LOGS := build/signoff_eco_logs
ECO_KEEP_ABOVE = $(shell echo 'source flow/settings.tcl; puts $$eco_keep_above' | tclsh)
ECO_LIBERTY = $(LIBERTY_FILES)
ECO_KINDS = $(shell echo 'source flow/settings.tcl; puts [spare_patch_kinds]' | tclsh)

.PHONY: base eco views-eco signoff-eco eco-slvt eco-clock-report eco-layers eco-selftest

# release 1.2 from its commit
$(BASE_DIR)/commit: FORCE
	@mkdir -p $(@D)
	@echo $(BASE_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# The sources are extracted with the time of extraction, since the archive's own times are older
# than the commit file and would make every call extract them again.
$(BASE_DIR)/src.stamp: $(BASE_DIR)/commit
	rm -rf $(BASE_DIR)/src
	mkdir -p $(BASE_DIR)/src
	git archive $(BASE_COMMIT) | tar -x -m -C $(BASE_DIR)/src
	touch $@

# The base is made again only when its sources are extracted anew, so the change's later steps
# don't see it as new on every call.
$(BASE_FLOW)/final.odb $(BASE_FLOW)/final.def $(BASE_FLOW)/final.v &: $(BASE_DIR)/src.stamp
	$(MAKE) -C $(BASE_DIR)/src final

base: $(BASE_FLOW)/final.odb

# patch: the new netlist's fan-in of the changed points, cut at the base's own nets
$(ECO_DIR)/patch.sums: scripts/eco_patch $(SYNTH_NETLIST) $(BASE_FLOW)/final.v FORCE
	$(input_sums)

$(ECO_DIR)/patch.json: $(ECO_DIR)/patch.sums
	@mkdir -p $(ECO_DIR)
	$(CHECKS_PYTHON) scripts/eco_patch --base $(BASE_FLOW)/final.v --new $(SYNTH_NETLIST) \
	    --def $(BASE_FLOW)/final.def --keep-above $(ECO_KEEP_ABOVE) \
	    $(addprefix --liberty ,$(ECO_LIBERTY)) --out $(ECO_DIR) > $(ECO_DIR)/patch.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/patch.log; exit 1; }
	@cat $(ECO_DIR)/patch.log

# the patch on spare kinds alone
$(ECO_DIR)/mapped.v: $(ECO_DIR)/patch.json tools/eco_map.tcl flow/settings.tcl
	$(call eco_map,$@,$(ECO_DIR)/patch.v,$(ECO_KINDS),$(ECO_DIR)/map.log) || { tail -20 $(ECO_DIR)/map.log; exit 1; }

# spares taken and the database edits
$(ECO_DIR)/edits.tcl: $(ECO_DIR)/mapped.v scripts/eco_assign $(BASE_FLOW)/final.def
	$(CHECKS_PYTHON) scripts/eco_assign --patch $(ECO_DIR)/patch.json --mapped $(ECO_DIR)/mapped.v \
	    --def $(BASE_FLOW)/final.def --netlist $(BASE_FLOW)/final.v --keep-above $(ECO_KEEP_ABOVE) \
	    --edits $@ --report $(ECO_DIR)/spares_taken.txt

# the change on a copy of the routed base
$(ECO_DIR)/final.sums: flow/eco_metal.tcl $(FLOW_COMMON) $(ECO_DIR)/edits.tcl $(BASE_FLOW)/final.odb FORCE
	$(input_sums)

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.sums
	cp $(BASE_FLOW)/final.odb $(ECO_DIR)/base.odb
	$(call timed,$(ECO_DIR)/eco.time) env ECO_DIR=$(ECO_DIR) $(call layout_stage,flow/eco_metal.tcl,$(ECO_DIR)/eco.log) \
	    || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	@cat $(ECO_DIR)/reports/eco_metal.figures

$(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/final.odb
	@test -f $@

$(ECO_DIR)/gds.sums: scripts/gds_merge $(ECO_DIR)/final.def $(TECH_LEF) FORCE
	$(input_sums)

$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.sums
	$(GDS_PYTHON) scripts/gds_merge --def $(ECO_DIR)/final.def --top $(DESIGN_TOP) \
	    --tech $(KLAYOUT_TECH) $(addprefix --lef ,$(TECH_LEF) $(KIT_CELL_LEFS) $(MEMORY_LEFS)) $(addprefix --gds ,$(KIT_GDS)) \
	    --placeholder 'fake*' --out $@ > $(ECO_DIR)/gds.log 2>&1 || { tail -5 $(ECO_DIR)/gds.log; exit 1; }
	@tail -1 $(ECO_DIR)/gds.log

eco: $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds

# sign-off of the change, then the project's own checks on its layout
signoff-eco: eco
	$(MAKE) --no-print-directory signoff SIGNOFF_CONFIG=$(ECO_CONFIG) SIGNOFF_LOGS=$(ECO_LOGS) \
	    SIGNOFF_BUILD=eco SIGNOFF_OWN_CHECKS="$(ECO_OWN_CHECKS)" $(ECO_CHECK_FILES)

ECO_OWN_CHECKS = scan-shift xcheck-netlist gds-layers track-share check-floorplan eco-slvt eco-clock-report eco-layers
ECO_CHECK_FILES = SCAN_NETLIST=$(ECO_DIR)/final.v SCAN_CHAINS=$(BASE_FLOW)/scan_chains.txt \
    XCHECK_NETLIST=$(ECO_DIR)/final.v FINAL_GDS=$(ECO_DIR)/final.gds TRACK_DEF=$(ECO_DIR)/final.def \
    FLOORPLAN_DEF=$(ECO_DIR)/final.def FLOORPLAN_OUTLINE=$(BASE_FLOW)/outline.txt \
    FLOORPLAN_NETLIST=$(BASE_DIR)/src/build/synth/bunting_hce.v

eco-slvt: $(ECO_DIR)/final.v
	scripts/slvt_share $(ECO_DIR)/final.v

eco-clock-report: $(ECO_DIR)/final.odb
	CLOCK_DATABASE=$(ECO_DIR)/final.odb CLOCK_REPORTS=$(ECO_DIR)/reports $(call layout_stage,flow/clock_report.tcl,$(ECO_DIR)/clock_report.log) \
	    || { tail -5 $(ECO_DIR)/clock_report.log; exit 1; }
	@cat $(ECO_DIR)/reports/clock_report.rpt

# the layers that the change touched, and no cell moved
ECO_LAYERS_ALLOWED := M1,V1,M2,V2,M3,V3,M4,V4,M5,V5,M6

eco-layers: $(ECO_DIR)/final.def
	$(CHECKS_PYTHON) scripts/eco_layers --before $(BASE_FLOW)/final.def --after $(ECO_DIR)/final.def \
	    --lef $(TECH_LEF) --allowed $(ECO_LAYERS_ALLOWED) --nets-up-to 8

# the layer check must fail on a moved cell and on a layer outside the list
eco-selftest: $(ECO_DIR)/final.def
	@mkdir -p $(ECO_DIR)/selftest
	$(CHECKS_PYTHON) tests/cases/def_cell_moved.py $(ECO_DIR)/final.def $(ECO_DIR)/selftest/moved.def
	! $(CHECKS_PYTHON) scripts/eco_layers --before $(BASE_FLOW)/final.def --after $(ECO_DIR)/selftest/moved.def \
	    --lef $(TECH_LEF) --allowed $(ECO_LAYERS_ALLOWED) > $(ECO_DIR)/selftest/moved.log
	grep -q '^components differing: 1 ' $(ECO_DIR)/selftest/moved.log
	! $(CHECKS_PYTHON) scripts/eco_layers --before $(BASE_FLOW)/final.def --after $(ECO_DIR)/final.def \
	    --lef $(TECH_LEF) --allowed M1,V1,M2,V2,M3,V3,M4 > $(ECO_DIR)/selftest/layers.log
	grep -q 'NOT ALLOWED' $(ECO_DIR)/selftest/layers.log
	@echo "eco-selftest passed: the layer check failed on a moved cell and on a layer outside its list"

# hand-off views of the changed layout
views-eco: eco
	VIEWS_DATABASE=$(ECO_DIR)/final.odb $(MAKE) --no-print-directory views VIEWS_DB=$(ECO_DIR)/final.odb \
	    VIEWS_GDS=$(ECO_DIR)/final.gds VIEWS_DEF=$(ECO_DIR)/final.def VIEWS_GDS_SUMS=$(ECO_DIR)/gds.sums
