# sign-off of the level: the layout from scratch, the sign-off run, then the project's own checks
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS = build/signoff_logs
SIGNOFF_BUILD = final

.PHONY: signoff signoff-checks track-share-final floorplan-final slvt-final

signoff: $(SIGNOFF_BUILD)
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@start=$$(date +%s); \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/signoff.log 2>&1; \
	echo $$? > $(SIGNOFF_LOGS)/signoff.status; \
	echo "$$(( $$(date +%s) - start )) s" > $(SIGNOFF_LOGS)/signoff.time; \
	grep -E '^(PASS|FAIL|OPEN|N/A|ERROR)|^        (fail|open)|^SIGNOFF' $(SIGNOFF_LOGS)/signoff.log || tail -20 $(SIGNOFF_LOGS)/signoff.log
	@$(MAKE) --no-print-directory signoff-checks

# Every check runs, each with its own log, and the summary gives one line to each.
SIGNOFF_OWN_CHECKS = scan-shift xcheck-netlist gds-layers track-share-final clock-report floorplan-final slvt-final

signoff-checks:
	@failed=0; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$check > $(SIGNOFF_LOGS)/$$check.log 2>&1; then result=PASS; \
	    else result=FAIL; failed=$$((failed + 1)); fi; \
	    echo "$$result $$(( $$(date +%s) - start )) s" > $(SIGNOFF_LOGS)/$$check.result; \
	done; \
	echo "=== make signoff summary"; \
	verdict=$$(grep -E '^SIGNOFF ' $(SIGNOFF_LOGS)/signoff.log | tail -1); \
	status=$$(cat $(SIGNOFF_LOGS)/signoff.status 2>/dev/null || echo missing); \
	printf '%-16s %s (exit %s, %s)\n' signoff "$${verdict:-no verdict}" "$$status" "$$(cat $(SIGNOFF_LOGS)/signoff.time 2>/dev/null)"; \
	case "$$verdict" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*) test "$$status" = 0 || failed=$$((failed + 1));; *) failed=$$((failed + 1));; esac; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	    line=$$(grep -hE '(PASS|FAIL|passed|failed)' $(SIGNOFF_LOGS)/$$check.log | tail -1); \
	    test -n "$$line" || line=$$(grep -v '^[[:space:]]*$$' $(SIGNOFF_LOGS)/$$check.log | tail -1); \
	    printf '%-16s %s: %s\n' $$check "$$(cat $(SIGNOFF_LOGS)/$$check.result)" "$$line"; \
	done; \
	echo "make signoff: $$failed failed"; test $$failed -eq 0

floorplan-final: $(FLOW_DIR)/final.def
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$(FLOW_DIR)/final.def

slvt-final: $(FLOW_DIR)/final.v
	scripts/slvt_share $(FLOW_DIR)/final.v

track-share-final: $(FLOW_DIR)/final.def
	$(MAKE) --no-print-directory track-share TRACK_DEF=$(FLOW_DIR)/final.def
