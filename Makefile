include flow.mk
include pictures.mk
-include model/model.mk
include tb/sim/bench.mk
include checks.mk
include scan.mk
include signoff.mk
include views.mk
include eco.mk
include release20.mk
include change.mk
include gates.mk

SIGNOFF_CONFIG := signoff/bunting_hce.toml
SIGNOFF_CORES ?= 14

.PHONY: power-sources model-variants all ci ci-checks ci-bench ci-flow ci-equiv ci-early ci-floorplan ci-selftest ci-eco ci-change bench model

all: place

# continuous integration, one step a target; every step runs, and the sum decides
CI_STEPS := ci-bench ci-flow ci-equiv ci-early ci-floorplan ci-checks ci-selftest ci-eco ci-change

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	    else failed=$$((failed + 1)); result=FAILED; fi; \
	    echo "=== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

# the lock of the 1.1 GHz grade too, then the bench; the four-state runs too, since only they can see an unknown output, and again at four lanes
ci-bench:
	signoff run signoff/bunting_hce_1100.toml -j $(SIGNOFF_CORES) --only lock
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage
	$(MAKE) --no-print-directory bench-runs
	$(MAKE) --no-print-directory bench-runs-lanes4

ci-flow: flow-ci place

ci-equiv: equiv

ci-early: $(FLOW_DIR)/9_detail_place.def
	signoff run signoff/bunting_hce_1100.toml -j $(SIGNOFF_CORES) --early $(FLOW_DIR)/9_detail_place.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_DIR)/9_detail_place.def

ci-floorplan: check-floorplan
	scripts/slvt_share $(FLOW_DIR)/9_detail_place.v

ci-selftest: flow-selftest

ci-checks: xcheck track-share checks-selftest

# release 1.3, the metal change on release 1.2, rebuilt from its commit and compared with its record
ci-eco: eco eco-record eco-record-selftest eco-selftest

# the metal change stage of this layout, on its test change, held to the spare plan's masks
ci-change: change-layers change-selftest

# bench alone, while working
bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench

# protocol models and their broken variants, outside CI
model: model-slot model-qpack

model-variants: model-qpack-variants

# supply feed points of the drop analysis, written from the grid into the sign-off configuration
power-sources: $(FLOW_DIR)/5_grid.def
	scripts/feed_points --def $< --out signoff/power_sources.toml
