include flow.mk
include pictures.mk
-include model/model.mk
include tb/sim/bench.mk
include checks.mk
include scan.mk
include signoff.mk
include power.mk
include views.mk
include eco.mk
include release20.mk
include release21.mk
include change.mk
include gates.mk

SIGNOFF_CONFIG := signoff/bunting_hce.toml
SIGNOFF_CORES ?= 14

.PHONY: power-sources power-sources-check power-sources-selftest model-variants all ci ci-checks ci-bench ci-flow ci-equiv ci-early ci-floorplan ci-selftest ci-eco ci-change ci-release20 ci-release21 ci-gates bench model

all: place

# continuous integration, one step a target; every step runs, and the sum decides
# Steps run in three lanes side by side, each lane's steps one after another: the layout of this
# tree and what reads it, the released layouts in their own trees, and the bench with the gate
# proofs. Each lane has its own cores; a step's output goes to build/ci/STEP.log.
CI_LANE_FLOW := ci-flow ci-equiv ci-early ci-floorplan ci-checks ci-selftest ci-change
CI_LANE_RELEASES := ci-eco ci-release20 ci-release21
CI_LANE_BENCH := ci-bench ci-gates
CI_STEPS := $(CI_LANE_BENCH) $(CI_LANE_FLOW) $(CI_LANE_RELEASES)
CI_DIR := build/ci
CI_FLOW_CPUS ?= 0-7
CI_RELEASE_CPUS ?= 8-14
CI_SIGNOFF_CORES ?= 6

# $(call ci_lane,STEPS,MAKE ARGUMENTS): each step's result as a line of build/ci/results
ci_lane = for step in $(1); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step $(2) > $(CI_DIR)/$$step.log 2>&1; then result=passed; else result=FAILED; fi; \
	    echo "=== $$step $$result in $$(( $$(date +%s) - start )) s" | tee -a $(CI_DIR)/results; \
	done

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR) && touch $(CI_DIR)/results
	@start=$$(date +%s); \
	( $(call ci_lane,$(CI_LANE_FLOW),FLOW_CPUS=$(CI_FLOW_CPUS) SIGNOFF_CORES=$(CI_SIGNOFF_CORES)) ) & \
	( $(call ci_lane,$(CI_LANE_RELEASES),FLOW_CPUS=$(CI_RELEASE_CPUS)) ) & \
	( $(call ci_lane,$(CI_LANE_BENCH),SIGNOFF_CORES=$(CI_SIGNOFF_CORES)) ) & \
	wait; \
	for step in $(CI_STEPS); do \
	    grep -q "^=== $$step passed" $(CI_DIR)/results || { echo "--- $$step:"; tail -20 $(CI_DIR)/$$step.log; }; \
	done; \
	passed=$$(grep -c ' passed in ' $(CI_DIR)/results); failed=$$(( $(words $(CI_STEPS)) - passed )); \
	echo "ci: $$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; test $$failed -eq 0

# the lock of the 1.1 GHz grade too, then the bench; the four-state runs too, since only they can see an unknown output, and again at four lanes
ci-bench:
	signoff run signoff/bunting_hce_1100.toml -j $(SIGNOFF_CORES) --only lock --out $(CI_DIR)/bench-bunting_hce_1100
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/bench-bunting_hce
	$(MAKE) --no-print-directory bench-runs
	$(MAKE) --no-print-directory bench-runs-lanes4

ci-flow: flow-ci place

ci-equiv: equiv equiv-gated equiv-release-2.0 equiv-release-2.0-selftest

ci-early: $(FLOW_DIR)/9_detail_place.def
	signoff run signoff/bunting_hce_1100.toml -j $(SIGNOFF_CORES) --early $(FLOW_DIR)/9_detail_place.def --out $(CI_DIR)/early-bunting_hce_1100
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_DIR)/9_detail_place.def --out $(CI_DIR)/early-bunting_hce

ci-floorplan: check-floorplan power-sources-check power-sources-selftest
	scripts/slvt_share $(FLOW_DIR)/9_detail_place.v

ci-selftest: flow-selftest

ci-checks: xcheck track-share checks-selftest

# release 1.3, the metal change on release 1.2, rebuilt from its commit and compared with its record
ci-eco: eco eco-record eco-record-selftest eco-selftest

# the metal change stage of this layout, on its test change, held to the spare plan's masks
ci-change: change-layers change-selftest

# release 2.0 rebuilt from its commit and held to its final DEF's hash
ci-release20: release-2.0 release-2.0-selftest

# release 2.1 rebuilt from its commit and held to its final DEF's hash, outside the CI lanes
ci-release21: release-2.1 release-2.1-selftest

# the memory clock gates proved on the RTL, and the proof seen to fail on a gate that misses a write
ci-gates: gate-proof gate-proof-selftest

# bench alone, while working
bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench

# protocol models and their broken variants, outside CI
model: model-slot model-qpack

model-variants: model-qpack-variants

# supply feed points of the drop analysis, written from the grid into the sign-off configuration
POWER_SOURCES := signoff/power_sources.toml
POWER_SOURCES_FRESH := $(FLOW_DIR)/power_sources/fresh.toml

power-sources: $(FLOW_DIR)/5_grid.def
	scripts/feed_points --def $< --out $(POWER_SOURCES)

# The committed feed points must be those of the grid as built, since a hand-made or stale file
# puts points off the die or misses a feed.
power_sources_compare = ( if cmp -s $(POWER_SOURCES_FRESH) $(1); then echo "power-sources-check: PASS, $(1) holds the grid's feed points"; \
    else diff $(1) $(POWER_SOURCES_FRESH) | cut -c1-160 | head -12; echo "power-sources-check: FAIL, $(1) differs from the grid's feed points"; exit 1; fi )

power-sources-check: $(FLOW_DIR)/5_grid.def
	@mkdir -p $(dir $(POWER_SOURCES_FRESH))
	scripts/feed_points --def $< --out $(POWER_SOURCES_FRESH)
	@$(call power_sources_compare,$(POWER_SOURCES))

# release 2.1's file, five of whose points lie outside this outline, must fail
power-sources-selftest: power-sources-check
	@! $(call power_sources_compare,tests/cases/power_sources_2.1.toml)
	@echo "power-sources-selftest passed: the comparison failed on release 2.1's feed points"
