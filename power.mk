# Power of the layout at both grades, on the grade's workload and on the bench's throttled mixed run,
# by group, unit and field; and the memories' enable and clock shares in the RTL on the same runs.
POWER_DIR = build/power
POWER_GRADES = bunting_hce_1100 bunting_hce
POWER_TESTS = workload random_mixed
POWER_JOBS ?= 7
POWER_LABELS = $(foreach grade,$(POWER_GRADES),$(foreach test,$(POWER_TESTS),$(grade)-$(test)))
POWER_LIBERTY = $(LIBERTY_FILES)
MEMORY_INSTANCES = u_dynamic.u_name_bucket_ram u_dynamic.u_pair_bucket_ram u_dynamic.u_meta_ram_0 \
    u_dynamic.u_meta_ram_1 u_dynamic.u_table_ram_0 u_dynamic.u_table_ram_1 u_dynamic.u_table_ram_2 \
    u_dynamic.u_table_ram_3 u_huffman.u_literal_ram
MEASURE_SOURCES = tb/measure/hce_memory_counter.sv tb/measure/hce_memory_binds.sv

# the configuration of each label: the grade's own for its workload, a derived copy for another run
power_config = $(if $(filter workload,$(lastword $(subst -, ,$(1)))),signoff/$(firstword $(subst -, ,$(1))).toml,$(POWER_DIR)/$(1).toml)
POWER_PAIRS = $(foreach label,$(POWER_LABELS),$(label):$(call power_config,$(label)))
power_runs = $(foreach label,$(POWER_LABELS),--run $(label)=$(POWER_DIR)/$(label)=$(call power_config,$(label)))

.PHONY: power-configs power-runs power-measure power-table memory-shares power-measure-selftest

# The sign-off command takes a configuration outside signoff/, and its includes are named from the
# project's root, so the copies under build/ need no change but the workload line.
$(POWER_DIR)/%-random_mixed.toml: signoff/%.toml design.json scripts/power_config
	@mkdir -p $(POWER_DIR)
	$(CHECKS_PYTHON) scripts/power_config derive $< random_mixed $@

power-configs: $(foreach grade,$(POWER_GRADES),$(POWER_DIR)/$(grade)-random_mixed.toml)

# $(call power_run,LABEL,CONFIG): the power and drop checks of one configuration into its own folder,
# timed. The drop check fails above its limit and still writes its figures, so a run whose power
# check passed goes on to the tables whatever the drop; any other failure stops.
power_run = start=$$(date +%s); \
    $(pinned) signoff run $(2) --only power,ir --out $(POWER_DIR)/$(1) -j $(POWER_JOBS) > $(POWER_DIR)/$(1).log 2>&1; \
    status=$$?; echo "$$(( $$(date +%s) - start )) s" > $(POWER_DIR)/$(1).time; \
    echo "$(1): $$(grep -E '^(PASS|FAIL|ERROR) +(power|ir) ' $(POWER_DIR)/$(1).log | tr -s ' ' | paste -sd ';' -) ($$(cat $(POWER_DIR)/$(1).time))"; \
    if [ $$status -gt 1 ] || ! grep -qE '^PASS +power ' $(POWER_DIR)/$(1).log || ! grep -qE '^(PASS|FAIL) +ir ' $(POWER_DIR)/$(1).log; then \
        tail -5 $(POWER_DIR)/$(1).log; exit 1; fi

# one run at a time, each into its own folder, on the layout that make final built; the drop
# runs (drop.mk) take the same folders, so make power-measure drop-runs runs these four once
power-runs: power-configs
	$(call need_file,$(FLOW_DIR)/final.def)
	$(call need_file,$(FLOW_DIR)/final.v)
	@for pair in $(POWER_PAIRS); do \
	    label=$${pair%%:*}; config=$${pair#*:}; \
	    $(call power_run,$$label,$$config); \
	done

power-measure: power-runs
	@$(MAKE) --no-print-directory power-table

power-table:
	$(pinned) $(CHECKS_PYTHON) scripts/power_table $(power_runs) --netlist $(FLOW_DIR)/final.v \
	    --liberty $(POWER_LIBERTY) --out $(POWER_DIR)/power_measure.rst

# Each counted memory is named in a bind, so a renamed instance stops the build of the run.
$(POWER_DIR)/measure.f: $(BENCH_SOURCES) $(BENCH_MODELS) $(MEASURE_SOURCES) design.json power.mk
	@mkdir -p $(POWER_DIR)
	@printf '%s\n' $(BENCH_MODELS) $(BENCH_SOURCES) $(MEASURE_SOURCES) > $@

memory-shares: $(POWER_DIR)/measure.f power-configs
	@mkdir -p $(POWER_DIR)/memory
	@rm -f $(POWER_DIR)/memory/*.log
	@for pair in $(POWER_PAIRS); do \
	    label=$${pair%%:*}; config=$${pair#*:}; \
	    plusargs=$$($(CHECKS_PYTHON) scripts/power_config plusargs $$config) || exit 1; \
	    window=$$($(CHECKS_PYTHON) scripts/power_config window $$config) || exit 1; \
	    echo "$$label: $$plusargs $$window"; \
	    $(pinned) $(call simulate,$(POWER_DIR)/measure.f,bunting_hce_tb,$$plusargs $$window) > $(POWER_DIR)/memory/$$label.log 2>&1 \
	        || { tail -20 $(POWER_DIR)/memory/$$label.log; exit 1; }; \
	done
	$(CHECKS_PYTHON) scripts/memory_shares $(foreach label,$(POWER_LABELS),--run $(label)=$(POWER_DIR)/memory/$(label).log) \
	    --memories $(MEMORY_INSTANCES) --out $(POWER_DIR)/memory_shares.txt

# each script must fail on its bad input; the power table's cases take the first measured run
POWER_SELFTEST = $(POWER_DIR)/selftest
POWER_SAMPLE = $(firstword $(POWER_LABELS))
power_sample_copy = rm -rf $(POWER_SELFTEST)/$(1) && mkdir -p $(POWER_SELFTEST)/$(1)/power $(POWER_SELFTEST)/$(1)/activity && \
    ln -s $(CURDIR)/$(POWER_DIR)/$(POWER_SAMPLE)/report.json $(POWER_SELFTEST)/$(1)/report.json && \
    ln -s $(CURDIR)/$(POWER_DIR)/$(POWER_SAMPLE)/activity/run.log $(POWER_SELFTEST)/$(1)/activity/run.log && \
    ln -s $(CURDIR)/$(POWER_DIR)/$(POWER_SAMPLE)/activity/activity.tcl $(POWER_SELFTEST)/$(1)/activity/activity.tcl && \
    ln -s $(CURDIR)/$(POWER_DIR)/$(POWER_SAMPLE)/power/instances.tsv $(POWER_SELFTEST)/$(1)/power/instances.tsv
power_table_case = $(pinned) $(CHECKS_PYTHON) scripts/power_table --run $(1)=$(POWER_SELFTEST)/$(1)=$(call power_config,$(POWER_SAMPLE)) \
    --netlist $(FLOW_DIR)/final.v --liberty $(POWER_LIBERTY) > $(POWER_SELFTEST)/$(1).log 2>&1

power-measure-selftest: $(POWER_DIR)/measure.f
	$(call need_file,$(POWER_DIR)/$(POWER_SAMPLE)/power/instances.tsv)
	$(call need_file,$(POWER_DIR)/memory/$(POWER_SAMPLE).log)
	@rm -rf $(POWER_SELFTEST)
	@mkdir -p $(POWER_SELFTEST)

	@$(call power_sample_copy,unchanged)
	@echo 'power_table on the unchanged case'
	@$(call power_table_case,unchanged) || { cat $(POWER_SELFTEST)/unchanged.log; exit 1; }
	@tail -1 $(POWER_SELFTEST)/unchanged.log

	@$(call power_sample_copy,line_removed)
	rm $(POWER_SELFTEST)/line_removed/power/instances.tsv
	awk -F'\t' '!(done || $$1 !~ /^u_static\./) { done = 1; next } 1' $(POWER_DIR)/$(POWER_SAMPLE)/power/instances.tsv \
	    > $(POWER_SELFTEST)/line_removed/power/instances.tsv
	test $$(( $$(wc -l < $(POWER_DIR)/$(POWER_SAMPLE)/power/instances.tsv) - $$(wc -l < $(POWER_SELFTEST)/line_removed/power/instances.tsv) )) -eq 1
	@echo 'power_table on the line removed case'
	@! $(call power_table_case,line_removed)
	grep 'power_table: FAIL, .*instances.tsv lacks 1 netlist instances' $(POWER_SELFTEST)/line_removed.log

	@$(call power_sample_copy,column_renamed)
	rm $(POWER_SELFTEST)/column_renamed/power/instances.tsv
	sed '1s/internal_w/internal_mw/' $(POWER_DIR)/$(POWER_SAMPLE)/power/instances.tsv > $(POWER_SELFTEST)/column_renamed/power/instances.tsv
	@echo 'power_table on the column renamed case'
	@! $(call power_table_case,column_renamed)
	grep 'power_table: FAIL, .*: header ' $(POWER_SELFTEST)/column_renamed.log

	@$(call power_sample_copy,unparsed_value)
	rm $(POWER_SELFTEST)/unparsed_value/power/instances.tsv
	sed '2s/\t[^\t]*$$/\tnone/' $(POWER_DIR)/$(POWER_SAMPLE)/power/instances.tsv > $(POWER_SELFTEST)/unparsed_value/power/instances.tsv
	@echo 'power_table on the unparsed value case'
	@! $(call power_table_case,unparsed_value)
	grep 'power_table: FAIL, .*:2: unparsed line' $(POWER_SELFTEST)/unparsed_value.log

	@$(call power_sample_copy,memory_clock)
	rm $(POWER_SELFTEST)/memory_clock/activity/activity.tcl
	grep -v 'u_table_ram_2\.u_macro\.clk)' $(POWER_DIR)/$(POWER_SAMPLE)/activity/activity.tcl > $(POWER_SELFTEST)/memory_clock/activity/activity.tcl
	@echo 'power_table on the memory clock case'
	@! $(call power_table_case,memory_clock)
	grep 'power_table: FAIL, .*no activity for the memory clock pin u_dynamic.u_table_ram_2.u_macro.clk' $(POWER_SELFTEST)/memory_clock.log

	@$(call power_sample_copy,no_report)
	rm $(POWER_SELFTEST)/no_report/report.json
	@echo 'power_table on the no report case'
	@! $(call power_table_case,no_report)
	grep 'power_table: FAIL, .*report.json does not exist' $(POWER_SELFTEST)/no_report.log

	grep -v 'u_meta_ram_1 ' $(POWER_DIR)/memory/$(POWER_SAMPLE).log > $(POWER_SELFTEST)/memory_missing.log
	! $(CHECKS_PYTHON) scripts/memory_shares --run missing=$(POWER_SELFTEST)/memory_missing.log \
	    --memories $(MEMORY_INSTANCES) > $(POWER_SELFTEST)/memory_missing.out 2>&1
	grep 'memory_shares: FAIL, .*memories not counted: u_dynamic.u_meta_ram_1;' $(POWER_SELFTEST)/memory_missing.out

	sed 's/hce_ram_256x64 u_meta_ram_1 (/hce_ram_256x64 u_meta_ram_one (/' rtl/hce_dynamic_table.sv > $(POWER_SELFTEST)/hce_dynamic_table.sv
	test $$(diff rtl/hce_dynamic_table.sv $(POWER_SELFTEST)/hce_dynamic_table.sv | grep -c '^[<>]') -eq 2
	sed 's|^rtl/hce_dynamic_table.sv$$|$(POWER_SELFTEST)/hce_dynamic_table.sv|' $(POWER_DIR)/measure.f > $(POWER_SELFTEST)/renamed.f
	grep -qx '$(POWER_SELFTEST)/hce_dynamic_table.sv' $(POWER_SELFTEST)/renamed.f
	! $(pinned) $(call simulate,$(POWER_SELFTEST)/renamed.f,bunting_hce_tb,+test=workload) > $(POWER_SELFTEST)/renamed.log 2>&1
	! grep -q '^memory_activity ' $(POWER_SELFTEST)/renamed.log
	grep -m 3 'u_meta_ram_1' $(POWER_SELFTEST)/renamed.log

	! $(CHECKS_PYTHON) scripts/power_config derive signoff/bunting_hce.toml no_such_test $(POWER_SELFTEST)/none.toml 2> $(POWER_SELFTEST)/config.log
	grep 'power_config: design.json: 0 bench runs of test no_such_test' $(POWER_SELFTEST)/config.log

	@echo "power-measure-selftest passed: each script failed on its bad input"
