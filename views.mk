VIEWS_DIR := build/views
VIEWS_WORK := build/views_work
VIEWS_DB ?= $(FLOW_DIR)/14_fill.odb
VIEWS_GDS ?= $(FLOW_DIR)/final.gds
VIEWS_DEF ?= $(FLOW_DIR)/14_fill.def
VIEWS_GDS_SUMS ?= $(FLOW_DIR)/gds.sums
VIEWS_COMMON := flow/settings.tcl flow/libraries.tcl flow/load.tcl flow/rc.tcl tools/layout_hooks.tcl
VIEWS_ARC_LIMIT := 2
VIEWS_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),.gds .lef _ss.lib _ff.lib .v .pg.v _ss.spef _ff.spef _func.sdc _shift.sdc)
views_corner_ss := slow
views_corner_ff := fast

.PHONY: views views-selftest

views: $(VIEWS_FILES) $(VIEWS_DIR)/README.rst $(VIEWS_WORK)/lef_check.log $(VIEWS_DIR)/shift_without_driving_cell.sdc \
        $(addprefix $(VIEWS_WORK)/arcs_,flat_ss.txt model_ss.txt flat_ff.txt model_ff.txt)
	@scripts/views_summary --views $(VIEWS_DIR) --top $(DESIGN_TOP) --gds-source $(VIEWS_GDS)
	@grep -E '^(lef |  pins|  obs |  placed)' $(VIEWS_WORK)/lef_check.log
	@for suffix in ss ff; do \
	    scripts/compare_arcs --flat $(VIEWS_WORK)/arcs_flat_$$suffix.txt --model $(VIEWS_WORK)/arcs_model_$$suffix.txt \
	        --limit $(VIEWS_ARC_LIMIT) || exit 1; done

# The views never make the flow's files: the routed database and its GDS are read as they stand,
# and a change of either makes every view again.
$(VIEWS_WORK)/inputs.sums: FORCE
	@mkdir -p $(@D) $(VIEWS_DIR)
	@for file in $(VIEWS_DB) $(VIEWS_GDS) $(VIEWS_DEF) $(VIEWS_GDS_SUMS); do \
	    test -f $$file || { echo "$$file is missing: make final and gds first"; exit 1; }; done
	@grep -qF "$$(sha256sum $(VIEWS_DEF))" $(VIEWS_GDS_SUMS) \
	    || { echo "$(VIEWS_GDS) was not made from the current $(VIEWS_DEF): make gds first"; exit 1; }
	@sha256sum $(VIEWS_DB) $(VIEWS_GDS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# constraints without the input driver, which the timing model would count into every arc
$(VIEWS_DIR)/%_without_driving_cell.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	! grep -n set_driving_cell $@

$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(VIEWS_WORK)/inputs.sums
	cp $(VIEWS_GDS) $@

# abstract, outline and netlists
$(VIEWS_WORK)/$(DESIGN_TOP)_box.lef $(VIEWS_WORK)/die_outline.txt $(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEWS_DIR)/$(DESIGN_TOP).pg.v &: \
        flow/views_block.tcl $(VIEWS_COMMON) $(VIEWS_WORK)/inputs.sums $(VIEWS_DIR)/func_without_driving_cell.sdc
	$(call layout_stage,flow/views_block.tcl,$(VIEWS_WORK)/block.log) || { tail -5 $(VIEWS_WORK)/block.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN_TOP).lef: scripts/lef_outline $(VIEWS_WORK)/$(DESIGN_TOP)_box.lef $(VIEWS_WORK)/die_outline.txt
	scripts/lef_outline --lef $(VIEWS_WORK)/$(DESIGN_TOP)_box.lef --outline $(VIEWS_WORK)/die_outline.txt --out $@

# parasitics and timing model, one corner a session
$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib $(VIEWS_DIR)/$(DESIGN_TOP)_%.spef: flow/views_corner.tcl $(VIEWS_COMMON) \
        $(VIEWS_WORK)/inputs.sums $(VIEWS_DIR)/func_without_driving_cell.sdc
	VIEWS_CORNER=$(views_corner_$*) $(call layout_stage,flow/views_corner.tcl,$(VIEWS_WORK)/corner_$*.log) \
	    || { tail -5 $(VIEWS_WORK)/corner_$*.log; exit 1; }

# mode constraints on the routed wires of both corners
$(VIEWS_DIR)/$(DESIGN_TOP)_%.sdc: flow/views_sdc.tcl $(VIEWS_COMMON) $(VIEWS_DIR)/%_without_driving_cell.sdc \
        $(VIEWS_DIR)/$(DESIGN_TOP)_ss.spef $(VIEWS_DIR)/$(DESIGN_TOP)_ff.spef
	VIEWS_MODE=$* $(call layout_stage,flow/views_sdc.tcl,$(VIEWS_WORK)/sdc_$*.log) || { tail -5 $(VIEWS_WORK)/sdc_$*.log; exit 1; }
	@if grep -E '$(unmatched_layout)' $(VIEWS_WORK)/sdc_$*.log; then echo "a constraint names nothing"; exit 1; fi

$(VIEWS_DIR)/README.rst: doc/views.rst $(VIEWS_FILES)
	{ cat doc/views.rst; printf '\nThe views in this folder were made at commit %s%s.\n' "$$(git rev-parse --short HEAD)" \
	    "$$(test -z "$$(git status --porcelain -- views.mk flow/views_*.tcl $(VIEWS_COMMON) scripts/lef_outline constraints)" || echo ', with changes not yet committed')"; } > $@

# read-back: the abstract in the layout tool, the models in timing analysis beside flat timing of the views
$(VIEWS_WORK)/lef_check.log: flow/views_lef_check.tcl $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_WORK)/die_outline.txt
	VIEWS_LEF=$(VIEWS_DIR)/$(DESIGN_TOP).lef VIEWS_OUTLINE=$(VIEWS_WORK)/die_outline.txt \
	    $(call layout_stage,flow/views_lef_check.tcl,$@.new) || { grep -h '^FAIL' $@.new; exit 1; }
	mv $@.new $@

$(VIEWS_WORK)/arcs_flat_%.txt: flow/views_flat.tcl flow/views_arcs.tcl flow/settings.tcl flow/libraries.tcl \
        $(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEWS_DIR)/$(DESIGN_TOP)_%.spef $(VIEWS_DIR)/$(DESIGN_TOP)_func.sdc
	VIEWS_CORNER=$(views_corner_$*) VIEWS_ARCS=$@ $(call layout_stage,flow/views_flat.tcl,$(VIEWS_WORK)/flat_$*.log) \
	    || { tail -5 $(VIEWS_WORK)/flat_$*.log; exit 1; }
	@if grep -E '$(unmatched_layout)' $(VIEWS_WORK)/flat_$*.log; then rm $@; echo "a constraint of the SDC view names nothing"; exit 1; fi

$(VIEWS_WORK)/arcs_model_%.txt: flow/views_model_check.tcl flow/views_arcs.tcl $(VIEWS_DIR)/$(DESIGN_TOP)_%.lib
	VIEWS_CORNER=$(views_corner_$*) VIEWS_LIBERTY=$(VIEWS_DIR)/$(DESIGN_TOP)_$*.lib VIEWS_ARCS=$@ \
	    $(call layout_stage,flow/views_model_check.tcl,$(VIEWS_WORK)/model_$*.log) || { tail -5 $(VIEWS_WORK)/model_$*.log; exit 1; }
	@grep -h '^liberty ' $(VIEWS_WORK)/model_$*.log

# the read-back checks must fail on bad views: a model with one arc moved, and the die box abstract
views-selftest: views
	@mkdir -p $(VIEWS_WORK)/selftest
	tests/cases/liberty_moved_arc.py $(VIEWS_DIR)/$(DESIGN_TOP)_ss.lib $(VIEWS_WORK)/selftest/moved_arc_ss.lib \
	    --pin m_sec_tready --type setup_rising --add 10
	VIEWS_CORNER=slow VIEWS_LIBERTY=$(VIEWS_WORK)/selftest/moved_arc_ss.lib VIEWS_ARCS=$(VIEWS_WORK)/selftest/arcs_moved_ss.txt \
	    $(call layout_stage,flow/views_model_check.tcl,$(VIEWS_WORK)/selftest/model_moved.log)
	! scripts/compare_arcs --flat $(VIEWS_WORK)/arcs_flat_ss.txt --model $(VIEWS_WORK)/selftest/arcs_moved_ss.txt \
	    --limit $(VIEWS_ARC_LIMIT) > $(VIEWS_WORK)/selftest/compare_moved.log
	grep -h '^FAIL' $(VIEWS_WORK)/selftest/compare_moved.log
	! VIEWS_LEF=$(VIEWS_WORK)/$(DESIGN_TOP)_box.lef VIEWS_OUTLINE=$(VIEWS_WORK)/die_outline.txt \
	    $(call layout_stage,flow/views_lef_check.tcl,$(VIEWS_WORK)/selftest/lef_box.log)
	grep -h '^FAIL.*notch' $(VIEWS_WORK)/selftest/lef_box.log | head -3
	@echo "views-selftest passed: the moved arc and the die box abstract were both found"
