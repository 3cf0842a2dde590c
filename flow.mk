include tools/tools.mk

DESIGN_TOP := bunting_hce
DESIGN_JSON ?= design.json
# the 8K derivative builds with HCE_VARIANT=8k in its own tree (derivative.mk)
HCE_VARIANT ?=
export HCE_VARIANT
RTL_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines") or []))' $(DESIGN_JSON))
settings_value = $(shell echo 'source flow/settings.tcl; puts $$$(1)' | HCE_VARIANT=$(HCE_VARIANT) tclsh)
KIT_DIR := build/kit
SYNTH_DIR := build/synth
FLOW_DIR := build/flow
SCAN_CHAIN_COUNT := 16
TECH_LEF := $(KIT_DIR)/asap7_tech_m7.lef
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_SOURCES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
# the grade that the layout is built for, read by constraints/func.sdc in synthesis and layout
LAYOUT_PERIOD_PS := $(call settings_value,layout_period_ps)
export CLK_PERIOD_PS := $(LAYOUT_PERIOD_PS)
FLOW_COMMON := flow/settings.tcl $(if $(HCE_VARIANT),flow/settings_$(HCE_VARIANT).tcl) flow/libraries.tcl flow/load.tcl flow/rc.tcl constraints/func.sdc tools/layout_hooks.tcl
PLATFORM_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

.PHONY: stack synth floorplan place check-floorplan early-def flow-ci flow-selftest FORCE
.PHONY: route gds final clock-report clock-report-selftest spare-list spare-check spare-check-selftest

# Each stage depends on a file of its inputs' sums, which is rewritten only when a sum changes,
# so a stage reruns when the content of an input changes and never for its date alone.
define input_sums
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

timed = /usr/bin/time -f '%e s' -o $(1)

# reduced stack
stack: $(TECH_LEF)

$(KIT_DIR)/stack.sums: scripts/derive_stack $(PLATFORM_TECH_LEF) FORCE
	$(input_sums)

$(TECH_LEF): $(KIT_DIR)/stack.sums
	scripts/derive_stack --input $(PLATFORM_TECH_LEF) --out $(KIT_DIR)

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/synth.sums: tools/synth.tcl $(filter flow/settings%,$(FLOW_COMMON)) constraints/func.sdc $(DESIGN_JSON) $(SYNTH_SOURCES) FORCE
	@test -n "$(SYNTH_SOURCES)" || { echo "$(DESIGN_JSON) lists no source files"; exit 1; }
	$(input_sums)

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.sums
	$(call timed,$(SYNTH_DIR)/synth.time) $(call synthesize,$(SYNTH_DIR),$(DESIGN_TOP),constraints/func.sdc,$(SYNTH_SOURCES),$(SYNTH_DIR)/synth.log) \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@if grep -E '$(unmatched_synth)' $(SYNTH_DIR)/synth.log; then echo "synthesis read a constraint that names nothing"; exit 1; fi
	@cat $(SYNTH_DIR)/unit_counts.txt

# layout stages: $(call layout_step,OUTPUT,SCRIPT,INPUTS)
define layout_step
$(FLOW_DIR)/$(1).sums: flow/$(2).tcl $(FLOW_COMMON) $(3) FORCE
	$$(input_sums)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sums
	$$(call timed,$(FLOW_DIR)/$(1).time) $$(call layout_stage,flow/$(2).tcl,$(FLOW_DIR)/$(1).log) \
	    || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }
	@echo "$(1): $$$$(cat $(FLOW_DIR)/$(1).time)"

$(FLOW_DIR)/$(1).def: $(FLOW_DIR)/$(1).odb
	@test -f $$@
endef

$(eval $(call layout_step,1_floorplan,floorplan,$(SYNTH_NETLIST) $(TECH_LEF)))
$(eval $(call layout_step,2_macros,macros,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call layout_step,3_pins,pins,$(FLOW_DIR)/2_macros.odb))
$(eval $(call layout_step,4_taps,taps,$(FLOW_DIR)/3_pins.odb))
$(eval $(call layout_step,5_grid,grid,flow/row_straps.tcl flow/feed_landings.tcl $(FLOW_DIR)/4_taps.odb))
$(eval $(call layout_step,6_scan,scan,$(FLOW_DIR)/5_grid.odb))
$(eval $(call layout_step,7_global_place,global_place,$(FLOW_DIR)/6_scan.odb))
$(eval $(call layout_step,7_stitch,stitch,$(FLOW_DIR)/7_global_place.odb))
$(eval $(call layout_step,7_spares,spares,flow/figures.tcl $(FLOW_DIR)/7_stitch.odb))
$(eval $(call layout_step,8_repair,repair,flow/memory_gates.tcl $(FLOW_DIR)/7_spares.odb))
$(eval $(call layout_step,9_detail_place,detail_place,$(FLOW_DIR)/8_repair.odb))

floorplan: $(FLOW_DIR)/6_scan.odb

# clock tree and routing
$(eval $(call layout_step,10_cts,cts,flow/figures.tcl $(FLOW_DIR)/9_detail_place.odb))
$(eval $(call layout_step,11_global_route,global_route,flow/figures.tcl $(FLOW_DIR)/10_cts.odb))
$(eval $(call layout_step,12_detail_route,detail_route,flow/figures.tcl $(FLOW_DIR)/11_global_route.odb))
$(eval $(call layout_step,13_eco,eco,flow/figures.tcl $(FLOW_DIR)/func_without_driving_cell.sdc $(FLOW_DIR)/12_detail_route.odb))
$(eval $(call layout_step,14_fill,fill,flow/figures.tcl $(FLOW_DIR)/13_eco.odb))

# constraints of the hold ECO, whose inputs switch with zero transition as in the timing model
$(FLOW_DIR)/func_without_driving_cell.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	! grep -n set_driving_cell $@

# GDS from the kit's drawn cells, found at run time
KIT_GDS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_CELL_LEFS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MEMORY_LEFS = $(foreach master,$(call settings_value,memory_masters),$(FLOW_HOME)/platforms/asap7/lef/$(master).lef)
KLAYOUT_TECH = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(FLOW_DIR)/gds.sums: scripts/gds_merge $(FLOW_DIR)/14_fill.def $(TECH_LEF) FORCE
	$(input_sums)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.sums
	$(call timed,$(FLOW_DIR)/gds.time) $(GDS_PYTHON) scripts/gds_merge --def $(FLOW_DIR)/14_fill.def --top $(DESIGN_TOP) \
	    --tech $(KLAYOUT_TECH) $(addprefix --lef ,$(TECH_LEF) $(KIT_CELL_LEFS) $(MEMORY_LEFS)) $(addprefix --gds ,$(KIT_GDS)) \
	    --placeholder 'fake*' --out $@ > $(FLOW_DIR)/gds.log 2>&1 || { tail -5 $(FLOW_DIR)/gds.log; exit 1; }
	@tail -1 $(FLOW_DIR)/gds.log

# final files, figures and stage times
LAYOUT_STAGES = 1_floorplan 2_macros 3_pins 4_taps 5_grid 6_scan 7_global_place 7_stitch 7_spares 8_repair 9_detail_place \
    10_cts 11_global_route 12_detail_route 13_eco 14_fill

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/final.%: $(FLOW_DIR)/14_fill.odb
	cp $(FLOW_DIR)/14_fill.$* $@

$(FLOW_DIR)/figures.txt: $(addprefix $(FLOW_DIR)/final.,odb def v gds)
	{ echo "# stage seconds"; for stage in $(LAYOUT_STAGES) gds; do printf '%-18s %s\n' $$stage "$$(cat $(FLOW_DIR)/$$stage.time)"; done; \
	  echo "# stage figure value"; for stage in $(LAYOUT_STAGES); do cat $(FLOW_DIR)/reports/$$stage*.figures 2>/dev/null; done; } > $@
	@cat $@

route: $(FLOW_DIR)/13_eco.odb

gds: $(FLOW_DIR)/final.gds

final: $(FLOW_DIR)/figures.txt clock-report spare-check

# clock insertion delay and skew; the report must fail on a database without a tree
clock-report: $(FLOW_DIR)/14_fill.odb
	CLOCK_DB=14_fill $(call layout_stage,flow/clock_report.tcl,$(FLOW_DIR)/clock_report.log) || { tail -5 $(FLOW_DIR)/clock_report.log; exit 1; }
	@cat $(FLOW_DIR)/reports/clock_report.rpt

clock-report-selftest: $(FLOW_DIR)/9_detail_place.odb $(FLOW_DIR)/10_cts.odb
	@mkdir -p $(FLOW_DIR)/selftest
	! CLOCK_DB=9_detail_place $(call layout_stage,flow/clock_report.tcl,$(FLOW_DIR)/selftest/clock_placed.log)
	grep -h '^FAIL' $(FLOW_DIR)/reports/clock_report.rpt
	$(call layout_stage,tests/cases/clock_bad_tree.tcl,$(FLOW_DIR)/selftest/clock_bad_tree.log)
	! CLOCK_DB=selftest/clock_bad_tree $(call layout_stage,flow/clock_report.tcl,$(FLOW_DIR)/selftest/clock_bad.log)
	grep -h '^FAIL' $(FLOW_DIR)/reports/clock_report.rpt
	@echo "clock-report-selftest passed: the report failed without a tree and with a register on the clock port"

# spare cells: the list of the base layout is kept with the documents, and every spare on it
# must reach the final database unchanged
spare-list: $(FLOW_DIR)/7_spares.odb
	cp $(FLOW_DIR)/reports/spares.csv doc/spares.csv

spare-check: $(FLOW_DIR)/14_fill.odb
	SPARES_DB=14_fill $(call layout_stage,flow/spares_check.tcl,$(FLOW_DIR)/spares_check.log) || { tail -5 $(FLOW_DIR)/spares_check.log; exit 1; }
	@head -1 $(FLOW_DIR)/reports/spares_check.rpt

flow-selftest: spare-check-selftest

spare-check-selftest: $(FLOW_DIR)/14_fill.odb
	@mkdir -p $(FLOW_DIR)/selftest
	$(call layout_stage,tests/cases/spares_lost.tcl,$(FLOW_DIR)/selftest/spares_lost.log)
	! SPARES_DB=selftest/spares_lost $(call layout_stage,flow/spares_check.tcl,$(FLOW_DIR)/selftest/spares_check.log)
	grep -h '^FAIL spare_i01_nand2_1 is gone' $(FLOW_DIR)/reports/spares_check.rpt
	@echo "spare-check-selftest passed: the check failed on a database without spare_i01_nand2_1"

# placed timing and picture
$(FLOW_DIR)/place_report.sums: flow/place_report.tcl $(FLOW_COMMON) $(FLOW_DIR)/9_detail_place.odb FORCE
	$(input_sums)

$(FLOW_DIR)/reports/place_summary.rpt: $(FLOW_DIR)/place_report.sums
	$(call layout_stage,flow/place_report.tcl,$(FLOW_DIR)/10_place_report.log)
	@cat $@

$(FLOW_DIR)/picture.sums: flow/picture.tcl flow/settings.tcl $(FLOW_DIR)/9_detail_place.def FORCE
	$(input_sums)

$(FLOW_DIR)/place.png: $(FLOW_DIR)/picture.sums
	$(call draw_layout,flow/picture.tcl,$(FLOW_DIR)/picture.log)
	@test -s $@ || { echo "no picture was written"; exit 1; }

place: $(FLOW_DIR)/9_detail_place.odb $(FLOW_DIR)/reports/place_summary.rpt $(FLOW_DIR)/place.png

# floorplan and scan targets on the placed design
FLOORPLAN_DEF ?= $(FLOW_DIR)/9_detail_place.def
FLOORPLAN_OUTLINE ?= $(FLOW_DIR)/outline.txt
FLOORPLAN_NETLIST ?= $(SYNTH_NETLIST)

check-floorplan: $(FLOORPLAN_DEF)
	scripts/check_floorplan --def $(FLOORPLAN_DEF) --settings flow/settings.tcl \
	    --outline $(FLOORPLAN_OUTLINE) --netlist $(FLOORPLAN_NETLIST) --expect-chains $(SCAN_CHAIN_COUNT)

# placed DEF for the early sign-off run
early-def: $(FLOW_DIR)/9_detail_place.def
	@echo "early DEF: $(FLOW_DIR)/9_detail_place.def"

# continuous integration: through global placement
flow-ci: $(FLOW_DIR)/7_global_place.odb
	CHECK_MODE=func $(call layout_stage,flow/ci_checks.tcl,$(FLOW_DIR)/ci_func.log) || { tail -5 $(FLOW_DIR)/ci_func.log; exit 1; }
	CHECK_MODE=shift $(call layout_stage,flow/ci_checks.tcl,$(FLOW_DIR)/ci_shift.log) || { tail -5 $(FLOW_DIR)/ci_shift.log; exit 1; }
	@if grep -E '$(unmatched_layout)' $(FLOW_DIR)/[1-7]_*.log $(FLOW_DIR)/ci_*.log; then \
	    echo "a constraint names nothing"; exit 1; fi
	@echo "flow-ci passed"

# the flow's own checks must fail on bad inputs
flow-selftest: $(SYNTH_NETLIST) $(FLOW_DIR)/7_global_place.odb $(FLOW_DIR)/9_detail_place.def
	@mkdir -p $(FLOW_DIR)/selftest
	awk '/^LAYER M8$$/{skip=1} !skip{print} /^END M8$$/{skip=0}' $(PLATFORM_TECH_LEF) > $(FLOW_DIR)/selftest/tech_without_m8.lef
	! scripts/derive_stack --input $(FLOW_DIR)/selftest/tech_without_m8.lef --out $(FLOW_DIR)/selftest/kit
	sed -E 's/_ASAP7_75t_(L|R) /_ASAP7_75t_SL /' $(SYNTH_NETLIST) > $(FLOW_DIR)/selftest/slvt_heavy.v
	scripts/slvt_share $(SYNTH_NETLIST)
	! scripts/slvt_share $(FLOW_DIR)/selftest/slvt_heavy.v
	! scripts/check_floorplan --def tests/cases/floorplan_bad.def --settings flow/settings.tcl
	tests/cases/outline_moved_def.py $(FLOW_DIR)/9_detail_place.def $(FLOW_DIR)/selftest/outline_moved.def
	! scripts/check_floorplan --def $(FLOW_DIR)/selftest/outline_moved.def --settings flow/settings.tcl \
	    > $(FLOW_DIR)/selftest/outline_moved.log
	grep -q '^FAIL  outline' $(FLOW_DIR)/selftest/outline_moved.log
	! scripts/check_floorplan --def $(FLOW_DIR)/9_detail_place.def --settings tests/cases/settings_odd_rows.tcl \
	    > $(FLOW_DIR)/selftest/odd_rows.log
	grep -q '^FAIL  rows .*471 rows is odd' $(FLOW_DIR)/selftest/odd_rows.log
	tests/cases/netlist_grown.py $(SYNTH_NETLIST) $(FLOW_DIR)/selftest/netlist_grown.v 1200
	! scripts/check_floorplan --def $(FLOW_DIR)/9_detail_place.def --settings flow/settings.tcl \
	    --netlist $(FLOW_DIR)/selftest/netlist_grown.v > $(FLOW_DIR)/selftest/netlist_grown.log
	grep -q '^FAIL  utilization' $(FLOW_DIR)/selftest/netlist_grown.log
	tests/cases/chain_broken_def.py $(FLOW_DIR)/9_detail_place.def $(FLOW_DIR)/selftest/chain_broken.def
	! scripts/check_floorplan --def $(FLOW_DIR)/selftest/chain_broken.def --settings flow/settings.tcl \
	    --expect-chains $(SCAN_CHAIN_COUNT) > $(FLOW_DIR)/selftest/chain_broken.log
	grep -q '^FAIL  chains' $(FLOW_DIR)/selftest/chain_broken.log
	$(call layout_stage,tests/cases/ci_bad_layout.tcl,$(FLOW_DIR)/selftest/ci_bad_layout.log)
	! CHECK_MODE=func CHECK_DB=selftest/ci_bad CHECK_SDC=$(FLOW_DIR)/selftest/func_bad.sdc \
	    $(call layout_stage,flow/ci_checks.tcl,$(FLOW_DIR)/selftest/ci_bad_checks.log)
	grep -E '$(unmatched_layout)' $(FLOW_DIR)/selftest/ci_bad_checks.log
	test $$(grep -cE '$(unmatched_layout)' tools/unmatched_excerpts.txt) -eq 4
	test $$(grep -cE '$(unmatched_synth)' tools/unmatched_excerpts.txt) -eq 2
	@echo "flow-selftest passed: each check failed on its bad input"

# equivalence of the last netlist with the RTL
# The memory clock gates are taken out of both sides (scripts/bypass_memory_gates): with them in
# place the placed netlist's check ends undecided on two compare points at the memories' clock
# pins under the control rule (equiv-placed-gated, a listed miss). The gates are held instead by
# the proof on the RTL (make gate-proof) and by the synthesized netlist's check with the gates in
# place (make equiv-gated).
EQUIV_DIR := build/equiv
EQUIV_CLOCKS := clk
EQUIV_CONSTANTS := scan_en=0
EQUIV_REMOVED_PORTS := scan_out
EQUIV_INVERTER := INVx1_ASAP7_75t_R
# a register that drives an output, so that the planted fault shows within a cycle
EQUIV_PLANTED_FLOP := u_regs.s_axil_rdata
LIBERTY_FILES = $(shell echo 'proc read_liberty {file} {puts $$file}; source flow/settings.tcl; source flow/libraries.tcl' | HCE_VARIANT=$(HCE_VARIANT) tclsh)

.PHONY: equiv equiv-selftest

equiv: $(EQUIV_DIR)/equiv.passed

# A netlist that is older than its database is written again from the database.
$(EQUIV_DIR)/7_global_place.v: $(FLOW_DIR)/7_global_place.odb
	@mkdir -p $(@D)
	if [ $(FLOW_DIR)/7_global_place.v -nt $< ]; then cp $(FLOW_DIR)/7_global_place.v $@; else \
	    printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(EQUIV_DIR)/write_netlist.tcl && \
	    $(call layout_stage,$(EQUIV_DIR)/write_netlist.tcl,$(EQUIV_DIR)/write_netlist.log); fi

$(EQUIV_DIR)/equiv.sums: tools/tools.mk tools/equiv_job.yaml tools/netlist_copy.py scripts/bypass_memory_gates flow/settings.tcl flow/libraries.tcl \
        $(DESIGN_JSON) $(SYNTH_SOURCES) $(SYNTH_NETLIST) $(EQUIV_DIR)/7_global_place.v FORCE
	$(input_sums)

# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs
# in the real folder with every input one level down.
$(EQUIV_DIR)/equiv.passed: $(EQUIV_DIR)/equiv.sums
	@test -n "$(LIBERTY_FILES)" || { echo "no Liberty files were found for the reference"; exit 1; }
	@rm -rf $@ $(EQUIV_DIR)/in $(addprefix $(EQUIV_DIR)/equiv.,yaml out log json time)
	@mkdir -p $(EQUIV_DIR)/in
	$(call equiv_reference,$(EQUIV_DIR)/ref_gated.v,$(DESIGN_TOP),$(LIBERTY_FILES),$(EQUIV_REMOVED_PORTS),$(SYNTH_SOURCES),$(EQUIV_DIR)/reference.log) \
	    || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	scripts/bypass_memory_gates $(EQUIV_DIR)/ref_gated.v $(EQUIV_DIR)/in/ref.v --expect $(GATED_MEMORY_CLOCKS)
	cp $(EQUIV_DIR)/ref_gated.v.boxes $(EQUIV_DIR)/in/ref.v.boxes
	tools/netlist_copy.py $(EQUIV_DIR)/7_global_place.v $(EQUIV_DIR)/net_gated.v $(addprefix --drop-port ,$(EQUIV_REMOVED_PORTS))
	scripts/bypass_memory_gates $(EQUIV_DIR)/net_gated.v $(EQUIV_DIR)/in/net.v --expect $(GATED_MEMORY_CLOCKS)
	cp -r $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $(EQUIV_DIR)/in
	$(call equiv_job,$(EQUIV_DIR)/equiv.yaml,net.v,equiv,$(DESIGN_TOP),$(LIBERTY_FILES),$(EQUIV_CLOCKS),$(EQUIV_CONSTANTS))
	$(call equiv_job_needs,$(SYNTH_DIR)/hints/hints.lec,$(EQUIV_DIR)/equiv.yaml)
	(cd "$$(realpath $(EQUIV_DIR))" && $(call timed,equiv.time) $(call equiv_check,equiv.yaml,equiv.out)) \
	    || { tail -3 $(EQUIV_DIR)/equiv.out; exit 1; }
	grep -h '$(equiv_verdict)' $(EQUIV_DIR)/equiv.log > $@
	@echo "equiv: $$(cat $(EQUIV_DIR)/equiv.time)"; cat $@

# the check must fail on a netlist with one flop's data inverted
flow-selftest: equiv-selftest

equiv-selftest: $(EQUIV_DIR)/equiv.passed
	@rm -f $(EQUIV_DIR)/planted.*
	tools/netlist_copy.py $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/in/planted.v --invert-data $(EQUIV_INVERTER) --flop $(EQUIV_PLANTED_FLOP)
	$(call equiv_job,$(EQUIV_DIR)/planted.yaml,planted.v,planted,$(DESIGN_TOP),$(LIBERTY_FILES),$(EQUIV_CLOCKS),$(EQUIV_CONSTANTS))
	(cd "$$(realpath $(EQUIV_DIR))" && { $(call equiv_check,planted.yaml,planted.out); test $$? -eq 1; }) \
	    || { tail -3 $(EQUIV_DIR)/planted.out; echo "the planted fault was not found"; exit 1; }
	@grep -h '$(equiv_verdict)' $(EQUIV_DIR)/planted.log
	@echo "equiv-selftest passed: the inverted flop data was found"

# The synthesized netlist with the memory clock gates in place, against the RTL with them
EQUIV_GATED_DIR := build/equiv-gated

.PHONY: equiv-gated equiv-placed-gated

equiv-gated: $(EQUIV_GATED_DIR)/equiv.passed

$(EQUIV_GATED_DIR)/equiv.passed: $(SYNTH_NETLIST) $(SYNTH_SOURCES) tools/tools.mk tools/equiv_job.yaml
	@rm -rf $@ $(EQUIV_GATED_DIR)/in $(addprefix $(EQUIV_GATED_DIR)/equiv.,yaml out log json time)
	@mkdir -p $(EQUIV_GATED_DIR)/in
	$(call equiv_reference,$(EQUIV_GATED_DIR)/in/ref.v,$(DESIGN_TOP),$(LIBERTY_FILES),$(EQUIV_REMOVED_PORTS),$(SYNTH_SOURCES),$(EQUIV_GATED_DIR)/reference.log) \
	    || { tail -20 $(EQUIV_GATED_DIR)/reference.log; exit 1; }
	tools/netlist_copy.py $(SYNTH_NETLIST) $(EQUIV_GATED_DIR)/in/net.v $(addprefix --drop-port ,$(EQUIV_REMOVED_PORTS))
	cp -r $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $(EQUIV_GATED_DIR)/in
	$(call equiv_job,$(EQUIV_GATED_DIR)/equiv.yaml,net.v,equiv,$(DESIGN_TOP),$(LIBERTY_FILES),$(EQUIV_CLOCKS),$(EQUIV_CONSTANTS))
	(cd "$$(realpath $(EQUIV_GATED_DIR))" && $(call timed,equiv.time) $(call equiv_check,equiv.yaml,equiv.out)) \
	    || { tail -3 $(EQUIV_GATED_DIR)/equiv.out; exit 1; }
	grep -h '$(equiv_verdict)' $(EQUIV_GATED_DIR)/equiv.log > $@
	@echo "equiv-gated: $$(cat $(EQUIV_GATED_DIR)/equiv.time)"; cat $@

# A listed miss, outside CI: the placed netlist with the memory gates in place, which ended
# undecided (exit 2) within the 900 s budget; kept to be run again when the equivalence tool changes.
equiv-placed-gated: $(EQUIV_DIR)/equiv.passed
	@rm -rf $(EQUIV_DIR)/gated && mkdir -p $(EQUIV_DIR)/gated/in
	cp $(EQUIV_DIR)/ref_gated.v $(EQUIV_DIR)/gated/in/ref.v
	cp $(EQUIV_DIR)/ref_gated.v.boxes $(EQUIV_DIR)/gated/in/ref.v.boxes
	cp $(EQUIV_DIR)/net_gated.v $(EQUIV_DIR)/gated/in/net.v
	cp -r $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $(EQUIV_DIR)/gated/in
	$(call equiv_job,$(EQUIV_DIR)/gated/equiv.yaml,net.v,equiv,$(DESIGN_TOP),$(LIBERTY_FILES),$(EQUIV_CLOCKS),$(EQUIV_CONSTANTS))
	cd "$$(realpath $(EQUIV_DIR)/gated)" && $(call equiv_check,equiv.yaml,equiv.out)
