VIEWS_DIR := build/views
VIEWS_WORK := build/views_work
VIEWS_DB ?= $(FLOW_DIR)/14_fill.odb
VIEWS_GDS ?= $(FLOW_DIR)/final.gds
VIEWS_DEF ?= $(FLOW_DIR)/14_fill.def
VIEWS_GDS_SUMS ?= $(FLOW_DIR)/gds.sums
VIEWS_COMMON := flow/settings.tcl flow/libraries.tcl flow/load.tcl flow/rc.tcl tools/layout_hooks.tcl
VIEWS_ARC_LIMIT := 2
views_corner_ss := slow
views_corner_ff := fast

# grades and their core clock periods in ps
# The 1.0 GHz grade keeps the file names of release 2.0's views.
VIEWS_GRADES := bunting_hce bunting_hce_1100
views_period_bunting_hce := 1000
views_period_bunting_hce_1100 := 909
views_period_bunting_hce_8k := 1000

VIEWS_SHARED := $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),.gds .lef .v .pg.v _ss.spef _ff.spef _shift.sdc)
VIEWS_GRADED := $(foreach grade,$(VIEWS_GRADES),$(addprefix $(VIEWS_DIR)/$(grade),_func.sdc _ss.lib _ff.lib))
VIEWS_FILES := $(VIEWS_SHARED) $(VIEWS_GRADED)
VIEWS_ARCS := $(foreach grade,$(VIEWS_GRADES),$(foreach side,flat model,$(foreach corner,ss ff,$(VIEWS_WORK)/arcs_$(side)_$(grade)_$(corner).txt)))

# Sessions of the shared views run with CLK_PERIOD_PS unset, so one that reads the functional
# SDC stops. Every other session sets its grade's period itself rather than take the flow's.
views_without_grade := env -u CLK_PERIOD_PS

.PHONY: views views-selftest views-figures

# the derivative's views, in its own tree, with those of the base
ifeq ($(HCE_VARIANT),)
views: 8k-views
endif

views: $(VIEWS_FILES) $(VIEWS_DIR)/README.rst $(VIEWS_WORK)/lef_check.log $(VIEWS_ARCS)
	@scripts/views_summary --views $(VIEWS_DIR) --top $(DESIGN_TOP) --gds-source $(VIEWS_GDS) \
	    $(foreach grade,$(VIEWS_GRADES),--grade $(grade)=$(views_period_$(grade)))
	@grep -E '^(lef |  pins|  obs |  placed)' $(VIEWS_WORK)/lef_check.log
	@for grade in $(VIEWS_GRADES); do for corner in ss ff; do \
	    echo "arcs of $$grade at $$corner"; \
	    scripts/compare_arcs --flat $(VIEWS_WORK)/arcs_flat_$${grade}_$$corner.txt \
	        --model $(VIEWS_WORK)/arcs_model_$${grade}_$$corner.txt --limit $(VIEWS_ARC_LIMIT) || exit 1; done; done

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
        flow/views_block.tcl $(VIEWS_COMMON) $(VIEWS_WORK)/inputs.sums $(VIEWS_DIR)/shift_without_driving_cell.sdc
	$(views_without_grade) $(call layout_stage,flow/views_block.tcl,$(VIEWS_WORK)/block.log) || { tail -5 $(VIEWS_WORK)/block.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN_TOP).lef: scripts/lef_outline $(VIEWS_WORK)/$(DESIGN_TOP)_box.lef $(VIEWS_WORK)/die_outline.txt
	scripts/lef_outline --lef $(VIEWS_WORK)/$(DESIGN_TOP)_box.lef --outline $(VIEWS_WORK)/die_outline.txt --out $@

# parasitics, one corner a session
$(VIEWS_DIR)/$(DESIGN_TOP)_%.spef: flow/views_spef.tcl $(VIEWS_COMMON) $(VIEWS_WORK)/inputs.sums $(VIEWS_DIR)/shift_without_driving_cell.sdc
	$(views_without_grade) VIEWS_CORNER=$(views_corner_$*) $(call layout_stage,flow/views_spef.tcl,$(VIEWS_WORK)/spef_$*.log) \
	    || { tail -5 $(VIEWS_WORK)/spef_$*.log; exit 1; }

# shift mode constraints on the routed wires of both corners
$(VIEWS_DIR)/$(DESIGN_TOP)_shift.sdc: flow/views_sdc.tcl $(VIEWS_COMMON) $(VIEWS_DIR)/shift_without_driving_cell.sdc \
        $(VIEWS_DIR)/$(DESIGN_TOP)_ss.spef $(VIEWS_DIR)/$(DESIGN_TOP)_ff.spef
	$(views_without_grade) VIEWS_MODE=shift VIEWS_SDC=$@ $(call layout_stage,flow/views_sdc.tcl,$(VIEWS_WORK)/sdc_shift.log) \
	    || { tail -5 $(VIEWS_WORK)/sdc_shift.log; exit 1; }
	@if grep -E '$(unmatched_layout)' $(VIEWS_WORK)/sdc_shift.log; then echo "a constraint names nothing"; exit 1; fi

# views of one grade: $(call views_grade,GRADE)
define views_grade
$(VIEWS_WORK)/period_$(1).txt: FORCE
	@mkdir -p $$(@D)
	@echo $(views_period_$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi

# functional mode constraints on the routed wires of both corners
$(VIEWS_DIR)/$(1)_func.sdc: flow/views_sdc.tcl $(VIEWS_COMMON) $(VIEWS_WORK)/period_$(1).txt $(VIEWS_DIR)/func_without_driving_cell.sdc \
        $(VIEWS_DIR)/$(DESIGN_TOP)_ss.spef $(VIEWS_DIR)/$(DESIGN_TOP)_ff.spef
	CLK_PERIOD_PS=$(views_period_$(1)) VIEWS_MODE=func VIEWS_SDC=$$@ \
	    $$(call layout_stage,flow/views_sdc.tcl,$(VIEWS_WORK)/sdc_$(1)_func.log) || { tail -5 $(VIEWS_WORK)/sdc_$(1)_func.log; exit 1; }
	@if grep -E '$$(unmatched_layout)' $(VIEWS_WORK)/sdc_$(1)_func.log; then echo "a constraint names nothing"; exit 1; fi

# timing model, one corner a session
$(VIEWS_DIR)/$(1)_ss.lib $(VIEWS_DIR)/$(1)_ff.lib: $(VIEWS_DIR)/$(1)_%.lib: flow/views_corner.tcl $(VIEWS_COMMON) \
        $(VIEWS_WORK)/inputs.sums $(VIEWS_WORK)/period_$(1).txt $(VIEWS_DIR)/func_without_driving_cell.sdc $(VIEWS_DIR)/$(DESIGN_TOP)_%.spef
	CLK_PERIOD_PS=$(views_period_$(1)) VIEWS_CORNER=$$(views_corner_$$*) VIEWS_LIBERTY=$$@ \
	    $$(call layout_stage,flow/views_corner.tcl,$(VIEWS_WORK)/corner_$(1)_$$*.log) || { tail -5 $(VIEWS_WORK)/corner_$(1)_$$*.log; exit 1; }

# read-back: flat timing of the views, and the model in its wrapper
$(VIEWS_WORK)/arcs_flat_$(1)_ss.txt $(VIEWS_WORK)/arcs_flat_$(1)_ff.txt: $(VIEWS_WORK)/arcs_flat_$(1)_%.txt: flow/views_flat.tcl \
        flow/views_arcs.tcl flow/settings.tcl flow/libraries.tcl $(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEWS_DIR)/$(DESIGN_TOP)_%.spef \
        $(VIEWS_DIR)/$(1)_func.sdc
	CLK_PERIOD_PS=$(views_period_$(1)) VIEWS_CORNER=$$(views_corner_$$*) VIEWS_SDC=$(VIEWS_DIR)/$(1)_func.sdc VIEWS_ARCS=$$@ \
	    $$(call layout_stage,flow/views_flat.tcl,$(VIEWS_WORK)/flat_$(1)_$$*.log) || { tail -5 $(VIEWS_WORK)/flat_$(1)_$$*.log; exit 1; }
	@if grep -E '$$(unmatched_layout)' $(VIEWS_WORK)/flat_$(1)_$$*.log; then rm $$@; echo "a constraint of the SDC view names nothing"; exit 1; fi
	@grep -h '^worst input hold' $(VIEWS_WORK)/flat_$(1)_$$*.log

$(VIEWS_WORK)/arcs_model_$(1)_ss.txt $(VIEWS_WORK)/arcs_model_$(1)_ff.txt: $(VIEWS_WORK)/arcs_model_$(1)_%.txt: \
        flow/views_model_check.tcl flow/views_arcs.tcl $(VIEWS_WORK)/period_$(1).txt $(VIEWS_DIR)/$(1)_%.lib
	CLK_PERIOD_PS=$(views_period_$(1)) VIEWS_CORNER=$$(views_corner_$$*) VIEWS_LIBERTY=$(VIEWS_DIR)/$(1)_$$*.lib VIEWS_ARCS=$$@ \
	    $$(call layout_stage,flow/views_model_check.tcl,$(VIEWS_WORK)/model_$(1)_$$*.log) || { tail -5 $(VIEWS_WORK)/model_$(1)_$$*.log; exit 1; }
	@grep -h '^liberty ' $(VIEWS_WORK)/model_$(1)_$$*.log
endef

$(foreach grade,$(VIEWS_GRADES),$(eval $(call views_grade,$(grade))))

$(VIEWS_DIR)/README.rst: doc/views.rst $(VIEWS_FILES)
	{ cat doc/views.rst; \
	  printf '\nThe views in this folder were made at commit %s%s, from the routed database whose SHA-256 begins %s.\n' \
	      "$$(git rev-parse --short HEAD)" \
	      "$$(test -z "$$(git status --porcelain -- views.mk flow/views_*.tcl $(VIEWS_COMMON) scripts/lef_outline constraints)" || echo ', with changes not yet committed')" \
	      "$$(grep -F '$(VIEWS_DB)' $(VIEWS_WORK)/inputs.sums | cut -c1-12)"; \
	  $(foreach grade,$(VIEWS_GRADES),printf 'The views of %s were made with clk at %s ps.\n' $(grade) $(views_period_$(grade));) } > $@

# figures of doc/views.rst from the last run
views-figures:
	@scripts/views_figures --views $(VIEWS_DIR) --work $(VIEWS_WORK) $(addprefix --grade ,$(VIEWS_GRADES))

# read-back of the abstract in the layout tool
$(VIEWS_WORK)/lef_check.log: flow/views_lef_check.tcl $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_WORK)/die_outline.txt
	$(views_without_grade) VIEWS_LEF=$(VIEWS_DIR)/$(DESIGN_TOP).lef VIEWS_OUTLINE=$(VIEWS_WORK)/die_outline.txt \
	    $(call layout_stage,flow/views_lef_check.tcl,$@.new) || { grep -h '^FAIL' $@.new; exit 1; }
	mv $@.new $@

# The read-back checks must fail on bad views: a model with one arc moved, a model compared at the
# other grade's period, an SDC view at the wrong period, and the die box abstract. The figures
# script must stop on an arc line that it cannot read.
VIEWS_SELFTEST := $(VIEWS_WORK)/selftest

views-selftest: views
	@mkdir -p $(VIEWS_SELFTEST)
	tests/cases/liberty_moved_arc.py $(VIEWS_DIR)/bunting_hce_1100_ss.lib $(VIEWS_SELFTEST)/moved_arc_ss.lib \
	    --pin m_sec_tready --type setup_rising --add 10
	CLK_PERIOD_PS=$(views_period_bunting_hce_1100) VIEWS_CORNER=slow VIEWS_LIBERTY=$(VIEWS_SELFTEST)/moved_arc_ss.lib \
	    VIEWS_ARCS=$(VIEWS_SELFTEST)/arcs_moved_ss.txt $(call layout_stage,flow/views_model_check.tcl,$(VIEWS_SELFTEST)/model_moved.log)
	! scripts/compare_arcs --flat $(VIEWS_WORK)/arcs_flat_bunting_hce_1100_ss.txt --model $(VIEWS_SELFTEST)/arcs_moved_ss.txt \
	    --limit $(VIEWS_ARC_LIMIT) > $(VIEWS_SELFTEST)/compare_moved.log
	test "$$(grep -c '^FAIL' $(VIEWS_SELFTEST)/compare_moved.log)" -eq 1
	grep -h '^FAIL.*setup *m_sec_tready' $(VIEWS_SELFTEST)/compare_moved.log
	! scripts/compare_arcs --flat $(VIEWS_WORK)/arcs_flat_bunting_hce_1100_ss.txt --model $(VIEWS_WORK)/arcs_model_bunting_hce_ss.txt \
	    --limit $(VIEWS_ARC_LIMIT) > $(VIEWS_SELFTEST)/compare_grades.log
	grep -h '^FAIL.*setup' $(VIEWS_SELFTEST)/compare_grades.log
	! scripts/views_summary --views $(VIEWS_DIR) --top $(DESIGN_TOP) --gds-source $(VIEWS_GDS) \
	    --grade bunting_hce=$(views_period_bunting_hce_1100) --grade bunting_hce_1100=$(views_period_bunting_hce_1100) \
	    > $(VIEWS_SELFTEST)/summary_period.log
	test "$$(grep -c '^FAIL' $(VIEWS_SELFTEST)/summary_period.log)" -eq 1
	grep -h '^FAIL *bunting_hce_func.sdc.*period' $(VIEWS_SELFTEST)/summary_period.log
	! $(views_without_grade) VIEWS_LEF=$(VIEWS_WORK)/$(DESIGN_TOP)_box.lef VIEWS_OUTLINE=$(VIEWS_WORK)/die_outline.txt \
	    $(call layout_stage,flow/views_lef_check.tcl,$(VIEWS_SELFTEST)/lef_box.log)
	grep -h '^FAIL.*notch' $(VIEWS_SELFTEST)/lef_box.log | head -3
	rm -rf $(VIEWS_SELFTEST)/figures && mkdir -p $(VIEWS_SELFTEST)/figures
	cp $(VIEWS_WORK)/*.txt $(VIEWS_WORK)/*.log $(VIEWS_WORK)/inputs.sums $(VIEWS_SELFTEST)/figures
	echo 'fast clock_to_output_max scan' >> $(VIEWS_SELFTEST)/figures/arcs_model_bunting_hce_ff.txt
	! scripts/views_figures --views $(VIEWS_DIR) --work $(VIEWS_SELFTEST)/figures $(addprefix --grade ,$(VIEWS_GRADES)) \
	    > $(VIEWS_SELFTEST)/figures.log 2>&1
	grep -h 'arcs_model_bunting_hce_ff.txt line 19' $(VIEWS_SELFTEST)/figures.log
	@echo "views-selftest passed: the moved arc, the grades' mix-up, the SDC view's period, the die box abstract and the bad arc line were found"
