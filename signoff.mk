# sign-off of the level: the layout from scratch, the sign-off run, then the project's own checks
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS = build/signoff_logs
# the base's 1.1 GHz grade and the specification's 1.0 GHz, both on the base's layout
SIGNOFF_CONFIGS = signoff/bunting_hce_1100.toml signoff/bunting_hce.toml
SIGNOFF_BUILD = final

.PHONY: signoff signoff-8k signoff-checks track-share-final floorplan-final slvt-final

# One whole run at a time.
signoff: $(SIGNOFF_BUILD)
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@for config in $(SIGNOFF_CONFIGS); do \
	    level=$$(basename $$config .toml); start=$$(date +%s); \
	    signoff run $$config -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$$level.log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/$$level.status; \
	    echo "$$(( $$(date +%s) - start )) s" > $(SIGNOFF_LOGS)/$$level.time; \
	    echo "=== $$level"; \
	    grep -E '^(PASS|FAIL|OPEN|N/A|ERROR)|^        (fail|open)|^SIGNOFF' $(SIGNOFF_LOGS)/$$level.log || tail -20 $(SIGNOFF_LOGS)/$$level.log; \
	done
	@$(MAKE) --no-print-directory signoff-checks

# Every check has its own log, and the summary gives one line to each.
SIGNOFF_LAYOUT_CHECKS = scan-shift xcheck-netlist gds-layers track-share-final clock-report floorplan-final slvt-final power-sources-check
SIGNOFF_OWN_CHECKS = $(SIGNOFF_LAYOUT_CHECKS) gate-proof gate-proof-8k

# the 8K derivative on its own layout, with the same checks on that layout
signoff-8k:
	$(MAKE) --no-print-directory signoff SIGNOFF_CONFIGS=signoff/bunting_hce_8k.toml SIGNOFF_BUILD=8k-final \
	    SIGNOFF_LOGS=build/signoff_logs_8k \
	    SIGNOFF_OWN_CHECKS="gate-proof-8k $(addprefix 8k-,$(SIGNOFF_LAYOUT_CHECKS))"

signoff-checks:
	@failed=0; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$check > $(SIGNOFF_LOGS)/$$check.log 2>&1; then result=PASS; \
	    else result=FAIL; failed=$$((failed + 1)); fi; \
	    echo "$$result $$(( $$(date +%s) - start )) s" > $(SIGNOFF_LOGS)/$$check.result; \
	done; \
	echo "=== make signoff summary"; \
	for config in $(SIGNOFF_CONFIGS); do \
	    level=$$(basename $$config .toml); \
	    verdict=$$(grep -E '^SIGNOFF ' $(SIGNOFF_LOGS)/$$level.log 2>/dev/null | tail -1); \
	    status=$$(cat $(SIGNOFF_LOGS)/$$level.status 2>/dev/null || echo missing); \
	    printf '%-22s %s (exit %s, %s)\n' $$level "$${verdict:-no verdict}" "$$status" "$$(cat $(SIGNOFF_LOGS)/$$level.time 2>/dev/null)"; \
	    case "$$verdict" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*) test "$$status" = 0 || failed=$$((failed + 1));; *) failed=$$((failed + 1));; esac; \
	done; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	    line=$$(grep -hE '(PASS|FAIL|passed|failed)' $(SIGNOFF_LOGS)/$$check.log | tail -1); \
	    test -n "$$line" || line=$$(grep -v '^[[:space:]]*$$' $(SIGNOFF_LOGS)/$$check.log | tail -1); \
	    printf '%-22s %s: %s\n' $$check "$$(cat $(SIGNOFF_LOGS)/$$check.result)" "$$line"; \
	done; \
	echo "make signoff: $$failed failed"; test $$failed -eq 0

floorplan-final: $(FLOW_DIR)/final.def
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$(FLOW_DIR)/final.def

slvt-final: $(FLOW_DIR)/final.v
	scripts/slvt_share $(FLOW_DIR)/final.v

track-share-final: $(FLOW_DIR)/final.def
	$(MAKE) --no-print-directory track-share TRACK_DEF=$(FLOW_DIR)/final.def
