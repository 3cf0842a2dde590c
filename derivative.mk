# The 8K derivative
# The same sources and scripts build the derivative in build/8k, with its design description,
# configuration and flow/settings_8k.tcl: make 8k-TARGET makes TARGET for it.
DERIVATIVE_DIR := build/8k
DERIVATIVE_VARIABLES := HCE_VARIANT=8k DESIGN_JSON=designs/bunting_hce_8k.json SIGNOFF_CONFIG=signoff/bunting_hce_8k.toml \
    SYNTH_DIR=$(DERIVATIVE_DIR)/synth FLOW_DIR=$(DERIVATIVE_DIR)/flow EQUIV_DIR=$(DERIVATIVE_DIR)/equiv \
    EQUIV_GATED_DIR=$(DERIVATIVE_DIR)/equiv-gated GATES_DIR=$(DERIVATIVE_DIR)/gates GATED_MEMORY_CLOCKS=12 \
    POWER_SOURCES=signoff/power_sources_8k.toml SCAN_DIR=$(DERIVATIVE_DIR)/scan CHECKS_DIR=$(DERIVATIVE_DIR)/checks \
    XCHECK_DIR=$(DERIVATIVE_DIR)/xcheck POWER_DIR=$(DERIVATIVE_DIR)/power VIEWS_DIR=$(DERIVATIVE_DIR)/views \
    VIEWS_WORK=$(DERIVATIVE_DIR)/views_work VIEWS_GRADES=bunting_hce_8k DOC_IMAGE_PREFIX=derivative_

8k-%:
	$(MAKE) --no-print-directory $(DERIVATIVE_VARIABLES) $*
