# Memory clock gates: every memory clock pin behind a gate that is open whenever the memory is
# enabled, proved on the RTL for all register states and inputs (scripts/gate_proof)
GATES_DIR := build/gates
GATED_MEMORY_CLOCKS := 10
GATE_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: gate-proof gate-proof-selftest gate-proof-8k gate-proof-8k-selftest

$(GATES_DIR)/gate_proof.txt: $(GATE_SOURCES) formal/kit_cells.v scripts/gate_proof
	@mkdir -p $(GATES_DIR)
	scripts/gate_proof --out $(GATES_DIR) --expect $(GATED_MEMORY_CLOCKS) $(GATE_SOURCES) > $(GATES_DIR)/gate_proof.out 2>&1 \
	    || { cat $(GATES_DIR)/gate_proof.out; exit 1; }
	@tail -1 $(GATES_DIR)/gate_proof.out

gate-proof: $(GATES_DIR)/gate_proof.txt

# A table gate that misses the row-0 insert write of a field (its cycle-0 term left out) must fail.
gate-proof-selftest: $(GATE_SOURCES) formal/kit_cells.v scripts/gate_proof
	@mkdir -p $(GATES_DIR)/selftest
	sed 's/table_open\[l_context\] = l_valid_q & (lookup_slot_open | verify_open);/table_open[l_context] = l_valid_q \& verify_open;/' \
	    rtl/hce_dynamic_table.sv > $(GATES_DIR)/selftest/hce_dynamic_table.sv
	! cmp -s rtl/hce_dynamic_table.sv $(GATES_DIR)/selftest/hce_dynamic_table.sv
	! scripts/gate_proof --out $(GATES_DIR)/selftest --expect $(GATED_MEMORY_CLOCKS) \
	    --replace rtl/hce_dynamic_table.sv=$(GATES_DIR)/selftest/hce_dynamic_table.sv $(GATE_SOURCES) \
	    > $(GATES_DIR)/selftest/gate_proof.out 2>&1
	grep -E 'table_ram_[0-3].*FAILED' $(GATES_DIR)/selftest/gate_proof.out
	@echo "gate-proof-selftest passed: the table gates without the cycle-0 insert write term were not proved"

# The 8K derivative, from its own design description and defines: four metadata memories, so
# twelve gates. The selftest breaks the same table gate term as the base's.
GATES_8K_DIR := build/gates_8k
GATES_8K_DESIGN := designs/bunting_hce_8k.json
GATED_MEMORY_CLOCKS_8K := 12
GATE_8K_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GATES_8K_DESIGN)"))["files"]))')
GATE_8K_DEFINES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GATES_8K_DESIGN)"))["defines"]))')

$(GATES_8K_DIR)/gate_proof.txt: $(GATE_8K_SOURCES) $(GATES_8K_DESIGN) formal/kit_cells.v scripts/gate_proof
	@mkdir -p $(GATES_8K_DIR)
	@test -n "$(GATE_8K_DEFINES)" || { echo "$(GATES_8K_DESIGN) lists no defines"; exit 1; }
	scripts/gate_proof --out $(GATES_8K_DIR) --expect $(GATED_MEMORY_CLOCKS_8K) $(addprefix --define ,$(GATE_8K_DEFINES)) \
	    $(GATE_8K_SOURCES) > $(GATES_8K_DIR)/gate_proof.out 2>&1 || { cat $(GATES_8K_DIR)/gate_proof.out; exit 1; }
	@tail -1 $(GATES_8K_DIR)/gate_proof.out

gate-proof-8k: $(GATES_8K_DIR)/gate_proof.txt

gate-proof-8k-selftest: $(GATE_8K_SOURCES) $(GATES_8K_DESIGN) formal/kit_cells.v scripts/gate_proof
	@mkdir -p $(GATES_8K_DIR)/selftest
	sed 's/table_open\[l_context\] = l_valid_q & (lookup_slot_open | verify_open);/table_open[l_context] = l_valid_q \& verify_open;/' \
	    rtl/hce_dynamic_table.sv > $(GATES_8K_DIR)/selftest/hce_dynamic_table.sv
	! cmp -s rtl/hce_dynamic_table.sv $(GATES_8K_DIR)/selftest/hce_dynamic_table.sv
	! scripts/gate_proof --out $(GATES_8K_DIR)/selftest --expect $(GATED_MEMORY_CLOCKS_8K) $(addprefix --define ,$(GATE_8K_DEFINES)) \
	    --replace rtl/hce_dynamic_table.sv=$(GATES_8K_DIR)/selftest/hce_dynamic_table.sv $(GATE_8K_SOURCES) \
	    > $(GATES_8K_DIR)/selftest/gate_proof.out 2>&1
	grep -E 'table_ram_[0-3].*FAILED' $(GATES_8K_DIR)/selftest/gate_proof.out
	@echo "gate-proof-8k-selftest passed: the derivative's table gates without the cycle-0 insert write term were not proved"
