# Static drop per rail at both grades on the workload, on the throttled mixed run, and on the
# workload with every memory clock gate held open, which bounds the memories' clock power.
DROP_TESTS = workload random_mixed memories_open
DROP_LABELS = $(foreach grade,$(POWER_GRADES),$(foreach test,$(DROP_TESTS),$(grade)-$(test)))
DROP_OPEN_LABELS = $(foreach grade,$(POWER_GRADES),$(grade)-memories_open)
DROP_MACRO = u_huffman.u_literal_ram.u_macro
DROP_TABLE = $(POWER_DIR)/drop_table.rst

.PHONY: drop-runs drop-open-runs drop-table drop-table-selftest

drop-runs: power-runs
	@$(MAKE) --no-print-directory drop-open-runs
	@$(MAKE) --no-print-directory drop-table

# The gates are found in the flat netlist that the workload run of the same grade simulated, and
# the open run's own netlist and activity are checked against them, since the forced names are
# generated ones.
drop-open-runs:
	$(call need_file,$(FLOW_DIR)/final.def)
	@for label in $(DROP_OPEN_LABELS); do \
	    grade=$${label%-memories_open}; \
	    $(CHECKS_PYTHON) scripts/memory_gates_open write --flat $(POWER_DIR)/$$grade-workload/activity/flat.sv \
	        --config signoff/$$grade.toml --label $$label --out-dir $(POWER_DIR) > $(POWER_DIR)/$$label.gates || \
	        { cat $(POWER_DIR)/$$label.gates; exit 1; }; \
	    $(call power_run,$$label,$(POWER_DIR)/$$label.toml); \
	    $(CHECKS_PYTHON) scripts/memory_gates_open check --run $(POWER_DIR)/$$label --forces $(POWER_DIR)/$$label.sv \
	        > $(POWER_DIR)/$$label.check || { cat $(POWER_DIR)/$$label.check; exit 1; }; \
	    tail -1 $(POWER_DIR)/$$label.check; \
	done

drop-table:
	$(CHECKS_PYTHON) scripts/drop_table $(foreach label,$(DROP_LABELS),--run $(label)=$(POWER_DIR)/$(label)) \
	    --def $(FLOW_DIR)/final.def --macro $(DROP_MACRO) --out $(DROP_TABLE)
	@for label in $(DROP_LABELS); do echo "$$label: $$(cat $(POWER_DIR)/$$label.time 2>/dev/null || echo 'no time')"; done

# each script must fail on its bad input; the cases take the first run
DROP_SELFTEST = $(POWER_DIR)/drop_selftest
DROP_SAMPLE = $(POWER_DIR)/$(firstword $(DROP_LABELS))
DROP_OPEN_SAMPLE = $(POWER_DIR)/$(firstword $(DROP_OPEN_LABELS))
drop_sample_copy = rm -rf $(DROP_SELFTEST)/$(1) && mkdir -p $(DROP_SELFTEST)/$(1)/ir && \
    ln -s $(CURDIR)/$(DROP_SAMPLE)/report.json $(DROP_SELFTEST)/$(1)/report.json && \
    ln -s $(CURDIR)/$(DROP_SAMPLE)/ir/VDD.voltage.csv $(DROP_SELFTEST)/$(1)/ir/VDD.voltage.csv && \
    ln -s $(CURDIR)/$(DROP_SAMPLE)/ir/VSS.voltage.csv $(DROP_SELFTEST)/$(1)/ir/VSS.voltage.csv
drop_table_case = $(CHECKS_PYTHON) scripts/drop_table --run $(1)=$(DROP_SELFTEST)/$(1) --def $(FLOW_DIR)/final.def \
    > $(DROP_SELFTEST)/$(1).log 2>&1

drop-table-selftest:
	$(call need_file,$(DROP_SAMPLE)/report.json)
	$(call need_file,$(DROP_OPEN_SAMPLE)/activity/activity.tcl)
	@rm -rf $(DROP_SELFTEST)
	@mkdir -p $(DROP_SELFTEST)

	@$(call drop_sample_copy,unchanged)
	@echo 'drop_table on the unchanged case'
	@$(call drop_table_case,unchanged) || { cat $(DROP_SELFTEST)/unchanged.log; exit 1; }
	@tail -1 $(DROP_SELFTEST)/unchanged.log

	@$(call drop_sample_copy,no_vss)
	rm $(DROP_SELFTEST)/no_vss/ir/VSS.voltage.csv
	@echo 'drop_table on the no VSS voltages case'
	@! $(call drop_table_case,no_vss)
	grep 'drop_table: FAIL, .*ir/VSS.voltage.csv does not exist' $(DROP_SELFTEST)/no_vss.log

	@$(call drop_sample_copy,unparsed_voltage)
	rm $(DROP_SELFTEST)/unparsed_voltage/ir/VDD.voltage.csv
	sed '2s/,[^,]*$$/,none/' $(DROP_SAMPLE)/ir/VDD.voltage.csv > $(DROP_SELFTEST)/unparsed_voltage/ir/VDD.voltage.csv
	@echo 'drop_table on the unparsed voltage case'
	@! $(call drop_table_case,unparsed_voltage)
	grep 'drop_table: FAIL, .*VDD.voltage.csv:2: unparsed line' $(DROP_SELFTEST)/unparsed_voltage.log

	@$(call drop_sample_copy,no_figure)
	rm $(DROP_SELFTEST)/no_figure/report.json
	$(CHECKS_PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["ir_drop_mv"]; \
	    json.dump(report, open(sys.argv[2], "w"))' $(DROP_SAMPLE)/report.json $(DROP_SELFTEST)/no_figure/report.json
	@echo 'drop_table on the no figure case'
	@! $(call drop_table_case,no_figure)
	grep 'drop_table: FAIL, .*report.json: no figure ir_drop_mv' $(DROP_SELFTEST)/no_figure.log

	@$(call drop_sample_copy,other_layout)
	rm $(DROP_SELFTEST)/other_layout/report.json
	sed 's/"build\/flow\/final.def": "[0-9a-f]/&0/' $(DROP_SAMPLE)/report.json > $(DROP_SELFTEST)/other_layout/report.json
	@echo 'drop_table on the other layout case'
	@! $(call drop_table_case,other_layout)
	grep 'drop_table: FAIL, .*report.json: run on a build/flow/final.def of SHA-256' $(DROP_SELFTEST)/other_layout.log

	@echo 'drop_table on the no run folder case'
	@! $(call drop_table_case,no_folder)
	grep 'drop_table: FAIL, no_folder: run folder .* does not exist' $(DROP_SELFTEST)/no_folder.log

	mkdir -p $(DROP_SELFTEST)/gated/activity
	for file in build.log.cmd run.log flat.sv; do ln -s $(CURDIR)/$(DROP_OPEN_SAMPLE)/activity/$$file $(DROP_SELFTEST)/gated/activity/$$file; done
	grep -v 'u_table_ram_1\.u_macro\.clk)' $(DROP_OPEN_SAMPLE)/activity/activity.tcl > $(DROP_SELFTEST)/gated/activity/activity.tcl
	grep 'u_table_ram_1\.u_macro\.clk)' $(POWER_DIR)/$(firstword $(POWER_GRADES))-workload/activity/activity.tcl \
	    >> $(DROP_SELFTEST)/gated/activity/activity.tcl
	! $(CHECKS_PYTHON) scripts/memory_gates_open check --run $(DROP_SELFTEST)/gated --forces $(DROP_OPEN_SAMPLE).sv \
	    > $(DROP_SELFTEST)/gated.log 2>&1
	grep 'memory_gates_open: FAIL, u_dynamic.u_table_ram_1.u_macro.clk toggles at' $(DROP_SELFTEST)/gated.log

	grep -v '// u_huffman.u_literal_read_gate.u_icg$$' $(DROP_OPEN_SAMPLE)/activity/flat.sv > $(DROP_SELFTEST)/no_gate.sv
	! $(CHECKS_PYTHON) scripts/memory_gates_open write --flat $(DROP_SELFTEST)/no_gate.sv --config signoff/bunting_hce.toml \
	    --label no_gate --out-dir $(DROP_SELFTEST) > $(DROP_SELFTEST)/no_gate.log 2>&1
	grep 'memory_gates_open: FAIL, .*u_huffman.u_literal_ram.u_macro.rclk is not driven by a clock gate' $(DROP_SELFTEST)/no_gate.log

	@echo "drop-table-selftest passed: each script failed on its bad input"
