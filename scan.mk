# Shift through every scan chain of the routed netlist, beside the project's own checks.
# It needs the variables of flow.mk and checks.mk: make -f Makefile -f scan.mk scan-shift
SCAN_DIR = build/scan
SCAN_TOP := bunting_hce_scan_shift
SCAN_BENCH := tb/scan/bunting_hce_scan_shift.sv
SCAN_NETLIST ?= $(FLOW_DIR)/final.v
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
SCAN_BROKEN_CHAIN = 5

.PHONY: scan-cells scan-shift scan-selftest

# The LVT and SLVT models are copies of the RVT ones with the suffix changed, as for xcheck-netlist.
scan-cells:
	@test -n "$(KIT_CELL_MODELS)" || { echo "$@: FAIL, no cell models under $(KIT_PLATFORM)/verilog"; exit 1; }
	@rm -rf $(SCAN_DIR)/cells
	@mkdir -p $(SCAN_DIR)/cells
	@for model in $(KIT_CELL_MODELS); do for vt in L SL; do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(SCAN_DIR)/cells/$$(basename $$model .v)_$$vt.v || exit 1; \
	done; done

# $(call scan_run,NETLIST,CHAINS,NAME): passes only when the bench's last line is SCAN PASS
scan_run = printf '%s\n' $(KIT_CELL_MODELS) $(SCAN_DIR)/cells/*.v $(XCHECK_MODELS) $(1) $(SCAN_BENCH) \
        > $(SCAN_DIR)/$(3).f; \
    $(checked) $(call simulate,$(SCAN_DIR)/$(3).f,$(SCAN_TOP),+chains=$(2)) > $(SCAN_DIR)/$(3).log 2>&1; status=$$?; \
    grep -E '^(scan|SCAN)' $(SCAN_DIR)/$(3).log || tail -20 $(SCAN_DIR)/$(3).log; \
    test $$status -eq 0 && grep -E '^(scan|SCAN)' $(SCAN_DIR)/$(3).log | tail -1 | grep -qx 'SCAN PASS'

scan-shift: scan-cells
	$(call need_file,$(SCAN_NETLIST))
	$(call need_file,$(SCAN_CHAINS))
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_CHAINS),netlist)

# The bad input skips one flop in the middle of a chain. Only that chain may fail, and it must
# show one flop fewer than the record.
scan-selftest: scan-cells
	$(call need_file,$(SCAN_NETLIST))
	$(call need_file,$(SCAN_CHAINS))
	@rm -rf $(SCAN_DIR)/broken
	@mkdir -p $(SCAN_DIR)/broken
	$(CHECKS_PYTHON) tests/cases/scan_broken_chain.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/broken/final.v \
	    --chain $(SCAN_BROKEN_CHAIN)
	test $$(diff $(SCAN_NETLIST) $(SCAN_DIR)/broken/final.v | grep -c '^[<>]') -eq 2
	! ( $(call scan_run,$(SCAN_DIR)/broken/final.v,$(SCAN_CHAINS),broken) )
	length=$$(awk '$$1 == $(SCAN_BROKEN_CHAIN)' $(SCAN_CHAINS) | wc -l); \
	    grep -E "^scan: +$(SCAN_BROKEN_CHAIN) +$$length +$$((length - 1)) .* FAIL$$" $(SCAN_DIR)/broken.log > /dev/null
	test $$(grep -cE '^scan: +[0-9]+ +[0-9]+ +[0-9]+ .* PASS$$' $(SCAN_DIR)/broken.log) -eq 15
	@echo "scan-selftest passed: the shift failed on chain $(SCAN_BROKEN_CHAIN) alone, one flop short"
