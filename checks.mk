# The project's own checks of the layout and the RTL, beside the sign-off command.
CHECKS_DIR = build/checks
CHECKS_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECKS_TIMEOUT ?= 900
CHECKS_TECH_LEF = $(or $(TECH_LEF),build/kit/asap7_tech_m7.lef)
FINAL_GDS ?= $(FLOW_DIR)/final.gds
TRACK_DEF ?= $(FLOW_DIR)/5_grid.def
KIT_PLATFORM = $(FLOW_HOME)/platforms/asap7
KIT_CELL_GDS = $(KIT_PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds

checked = timeout $(CHECKS_TIMEOUT) $(pinned)
need_file = @test -f $(1) || { echo "$@: FAIL, $(1) does not exist"; exit 1; }

.PHONY: gds-layers track-share xcheck xcheck-netlist checks-selftest

# layers of the merged layout
gds-layers:
	$(call need_file,$(FINAL_GDS))
	$(checked) $(CHECKS_PYTHON) scripts/gds_layers $(FINAL_GDS)

# power grid's share of the M6 and M7 tracks
track-share:
	$(call need_file,$(TRACK_DEF))
	$(checked) scripts/track_share $(TRACK_DEF) --lef $(CHECKS_TECH_LEF) --settings flow/settings.tcl

# unknown outputs after reset, on the RTL and on the routed netlist
XCHECK_DIR = build/xcheck
XCHECK_TOP := bunting_hce_xcheck
XCHECK_BENCH := tb/xcheck/bunting_hce_xcheck.sv
XCHECK_MODELS = $(wildcard tb/models/*.v)
XCHECK_NETLIST ?= $(FLOW_DIR)/final.v
XCHECK_MUTATED := rtl/hce_representation_stream.sv
KIT_CELL_MODELS = $(wildcard $(KIT_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
    $(KIT_PLATFORM)/verilog/stdcell/empty.v

# $(call xcheck_run,FILE_LIST,LOG): passes only when the bench's last line is XCHECK PASS
xcheck_run = $(checked) $(call simulate,$(1),$(XCHECK_TOP),,$(RTL_DEFINES)) > $(2) 2>&1; status=$$?; \
    grep -E '^(xcheck|XCHECK)' $(2) || tail -20 $(2); \
    test $$status -eq 0 && grep -E '^XCHECK (PASS|FAIL)$$' $(2) | tail -1 | grep -qx 'XCHECK PASS'

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(XCHECK_MODELS) tb/sim/icg_model.v tb/sim/tie_models.v $(SYNTH_SOURCES) $(XCHECK_BENCH) > $(XCHECK_DIR)/rtl.f
	$(call xcheck_run,$(XCHECK_DIR)/rtl.f,$(XCHECK_DIR)/rtl.log)

# The kit has cell models of its RVT library only. The LVT and SLVT cells have the same functions,
# so their models are copies with the library suffix changed, written under build/ at run time.
xcheck-netlist:
	$(call need_file,$(XCHECK_NETLIST))
	@test -n "$(KIT_CELL_MODELS)" || { echo "$@: FAIL, no cell models under $(KIT_PLATFORM)/verilog"; exit 1; }
	@rm -rf $(XCHECK_DIR)/cells
	@mkdir -p $(XCHECK_DIR)/cells
	@for model in $(KIT_CELL_MODELS); do for vt in L SL; do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(XCHECK_DIR)/cells/$$(basename $$model .v)_$$vt.v || exit 1; \
	done; done
	@printf '%s\n' $(KIT_CELL_MODELS) $(XCHECK_DIR)/cells/*.v $(XCHECK_MODELS) $(XCHECK_NETLIST) $(XCHECK_BENCH) \
	    > $(XCHECK_DIR)/netlist.f
	$(call xcheck_run,$(XCHECK_DIR)/netlist.f,$(XCHECK_DIR)/netlist.log)

# each check must fail on its bad input
SELFTEST_DIR = $(CHECKS_DIR)/selftest
XCHECK_MUTANT = $(XCHECK_DIR)/mutant/$(notdir $(XCHECK_MUTATED))

checks-selftest:
	@rm -rf $(SELFTEST_DIR) $(XCHECK_DIR)/mutant
	@mkdir -p $(SELFTEST_DIR) $(XCHECK_DIR)/mutant

	$(CHECKS_PYTHON) tests/cases/gds_m8_shape.py $(SELFTEST_DIR)/gds_m8_shape.gds
	$(checked) $(CHECKS_PYTHON) scripts/gds_layers $(KIT_CELL_GDS) > $(SELFTEST_DIR)/gds_kit.log \
	    || { cat $(SELFTEST_DIR)/gds_kit.log; exit 1; }
	@tail -1 $(SELFTEST_DIR)/gds_kit.log
	! $(checked) $(CHECKS_PYTHON) scripts/gds_layers $(SELFTEST_DIR)/gds_m8_shape.gds > $(SELFTEST_DIR)/gds_m8.log
	grep '^FAIL  80/0 M8 drawing' $(SELFTEST_DIR)/gds_m8.log

	$(call need_file,$(TRACK_DEF))
	$(checked) scripts/track_share $(TRACK_DEF) --lef $(CHECKS_TECH_LEF) --settings flow/settings.tcl \
	    > $(SELFTEST_DIR)/track_grid.log || { cat $(SELFTEST_DIR)/track_grid.log; exit 1; }
	@tail -1 $(SELFTEST_DIR)/track_grid.log
	! $(checked) scripts/track_share tests/cases/track_dense_m6.def --lef $(CHECKS_TECH_LEF) \
	    --settings flow/settings.tcl > $(SELFTEST_DIR)/track_dense.log
	grep '^FAIL  M6   logic' $(SELFTEST_DIR)/track_dense.log

	sed -f tests/cases/xcheck_lost_reset.sed $(XCHECK_MUTATED) > $(XCHECK_MUTANT)
	test $$(diff $(XCHECK_MUTATED) $(XCHECK_MUTANT) | grep -c '^[<>]') -eq 1
	@printf '%s\n' $(XCHECK_MODELS) tb/sim/icg_model.v tb/sim/tie_models.v $(patsubst $(XCHECK_MUTATED),$(XCHECK_MUTANT),$(SYNTH_SOURCES)) \
	    $(XCHECK_BENCH) > $(XCHECK_DIR)/mutant.f
	grep -qx '$(XCHECK_MUTANT)' $(XCHECK_DIR)/mutant.f
	! ( $(call xcheck_run,$(XCHECK_DIR)/mutant.f,$(XCHECK_DIR)/mutant.log) ) > /dev/null
	grep -E '^xcheck: m_(sec|enc)_tvalid unknown' $(XCHECK_DIR)/mutant.log
# The unedited RTL may fail on other outputs, but it must run and must not show these valids unknown.
	@printf '%s\n' $(XCHECK_MODELS) tb/sim/icg_model.v tb/sim/tie_models.v $(SYNTH_SOURCES) $(XCHECK_BENCH) > $(SELFTEST_DIR)/rtl.f
	@( $(call xcheck_run,$(SELFTEST_DIR)/rtl.f,$(SELFTEST_DIR)/rtl.log) ) > /dev/null || true
	@grep -E '^(xcheck: .* unknown in|XCHECK)' $(SELFTEST_DIR)/rtl.log | sed 's/^/unedited RTL: /'
	grep -q '^XCHECK ' $(SELFTEST_DIR)/rtl.log && ! grep -E '^xcheck: m_(sec|enc)_tvalid unknown' $(SELFTEST_DIR)/rtl.log

	@echo "checks-selftest passed: each check failed on its bad input"
