# slot pipeline model

SLOT_MODEL_DIR ?= build/model/slot_pipeline
SLOT_MODEL_THREADS ?= 2
SLOT_MODEL_SECONDS ?= 300

$(SLOT_MODEL_DIR)/slot_pipeline.c: model/slot_pipeline.m
	mkdir -p $(SLOT_MODEL_DIR)
	rumur --threads $(SLOT_MODEL_THREADS) --pack-state off --output $@ $<

$(SLOT_MODEL_DIR)/slot_pipeline: $(SLOT_MODEL_DIR)/slot_pipeline.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# a time-out, a counterexample or a missing summary fails the target
.PHONY: model-slot
model-slot: $(SLOT_MODEL_DIR)/slot_pipeline
	timeout $(SLOT_MODEL_SECONDS) $< > $(SLOT_MODEL_DIR)/slot_pipeline.log 2>&1; \
	status=$$?; \
	grep -v "states explored" $(SLOT_MODEL_DIR)/slot_pipeline.log | tail -24; \
	test $$status -eq 0 || { echo "slot pipeline model failed with status $$status"; exit 1; }; \
	grep -q "No error found" $(SLOT_MODEL_DIR)/slot_pipeline.log || { echo "slot pipeline model: no verdict"; exit 1; }; \
	grep -q "states, .* rules fired" $(SLOT_MODEL_DIR)/slot_pipeline.log || { echo "slot pipeline model: run unfinished"; exit 1; }

# qpack message exchange

QPACK_MODEL := model/qpack_exchange.m
QPACK_BUILD := build/qpack_model
QPACK_CPUS ?= 0,1
QPACK_TIMEOUT ?= 300
QPACK_VARIANT_TIMEOUT ?= 600
QPACK_CC := gcc -std=c11 -O2 -mcx16

# each variant breaks one rule of the exchange, and its run must stop on the
# expected error. An edit that no longer matches the model fails the target.
# A variant gets more time than the model, because proving a liveness failure
# takes rumur several passes over the whole state space.
QPACK_VARIANTS := own-floor-off sequence-ahead floor-by-departure reference-unacknowledged \
	max-entries-from-capacity base-is-ric no-room-for-insert instruction-reordered instruction-lost \
	capacity-unannounced framer-blocks-prefix acknowledgment-skipped reduction-not-retried \
	name-reference-unguarded reduction-ignores-floors

qpack_edit_own-floor-off := s/bound := block_lower(.*, bound);/bound := bound;/
qpack_fail_own-floor-off := decoder evicts an entry that a section in flight references

qpack_edit_sequence-ahead := s/field.floor_sequence := framer.sequence;/field.floor_sequence := (framer.sequence + prefix_count) % PREFIX_MODULUS;/
qpack_fail_sequence-ahead := decoder evicts an entry that a section in flight references

qpack_edit_floor-by-departure := /uncounted :=\|number := (beat/s/beat.floor_sequence/framer.sequence/
qpack_fail_floor-by-departure := decoder evicts an entry that a section in flight references

qpack_edit_reference-unacknowledged := s/while below(entry, block.known_received,/while below(entry, block.insert_count,/
qpack_fail_reference-unacknowledged := encoder references an entry at or above the Known Received Count

qpack_edit_max-entries-from-capacity := s/section.full_range := 2 \* MAX_ENTRIES;/section.full_range := 2 * block.capacity;/
qpack_fail_max-entries-from-capacity := Required Insert Count decodes to a wrong value

qpack_edit_base-is-ric := s/section.delta_base := distance(block.known_received, ric);/section.delta_base := 0;/
qpack_fail_base-is-ric := field line decodes to another entry than the encoder referenced

qpack_edit_no-room-for-insert := s/block_make_room(value + 1, block.capacity);/block_make_room(value, block.capacity);/
qpack_fail_no-room-for-insert := encoder table within its capacity

qpack_edit_instruction-reordered := s/instruction := encoder_stream\[0\];/instruction := encoder_stream[encoder_count - 1];/
qpack_fail_instruction-reordered := insert larger than the decoder capacity

qpack_edit_instruction-lost := /^      send_instruction(instruction);$$/d
qpack_fail_instruction-lost := encoder instruction applied out of order

qpack_edit_capacity-unannounced := /^    send_instruction(instruction);$$/d
qpack_fail_capacity-unannounced := insert larger than the decoder capacity

qpack_edit_framer-blocks-prefix := /^rule "framer takes a section prefix"/{n;s/prefix_count > 0/prefix_count > 0 \& !field_valid/}
qpack_fail_framer-blocks-prefix := deadlock

qpack_edit_acknowledgment-skipped := s/^    if isundefined(section.ric) then$$/    if isundefined(section.ric) | !earlier(decoder.reported, ric) then/
qpack_fail_acknowledgment-skipped := every section is decoded and acknowledged

qpack_edit_reduction-not-retried := s/block.reduction_pending := target < block.capacity & !evictable(0, target, bound);/block.reduction_pending := target < block.capacity \& (block.reduction_pending | !evictable(0, target, bound));/
qpack_fail_reduction-not-retried := capacity change is applied

qpack_edit_name-reference-unguarded := /bound := block_lower(name, bound);/d
qpack_fail_name-reference-unguarded := decoder evicts an entry that a section in flight references

qpack_edit_reduction-ignores-floors := s/block.reduction_pending := target < block.capacity & !evictable(0, target, bound);/block.reduction_pending := false;/
qpack_fail_reduction-ignores-floors := encoder references an entry at or above the Known Received Count

.PHONY: model-qpack model-qpack-variants $(QPACK_VARIANTS:%=model-qpack-variant-%)

model-qpack:
	mkdir -p $(QPACK_BUILD)
	rumur --threads 2 --output $(QPACK_BUILD)/qpack_exchange.c $(QPACK_MODEL)
	$(QPACK_CC) -o $(QPACK_BUILD)/qpack_exchange $(QPACK_BUILD)/qpack_exchange.c -lpthread
	timeout $(QPACK_TIMEOUT) taskset -c $(QPACK_CPUS) $(QPACK_BUILD)/qpack_exchange > $(QPACK_BUILD)/qpack_exchange.log 2>&1
	grep -q '^	No error found\.' $(QPACK_BUILD)/qpack_exchange.log
	grep 'states, .* rules fired in' $(QPACK_BUILD)/qpack_exchange.log

model-qpack-variants: $(QPACK_VARIANTS:%=model-qpack-variant-%)

$(QPACK_VARIANTS:%=model-qpack-variant-%): model-qpack-variant-%:
	mkdir -p $(QPACK_BUILD)
	sed -e '$(qpack_edit_$*)' $(QPACK_MODEL) > $(QPACK_BUILD)/variant-$*.m
	! cmp -s $(QPACK_MODEL) $(QPACK_BUILD)/variant-$*.m
	rumur --threads 2 --output $(QPACK_BUILD)/variant-$*.c $(QPACK_BUILD)/variant-$*.m
	$(QPACK_CC) -o $(QPACK_BUILD)/variant-$* $(QPACK_BUILD)/variant-$*.c -lpthread
	! timeout $(QPACK_VARIANT_TIMEOUT) taskset -c $(QPACK_CPUS) $(QPACK_BUILD)/variant-$* > $(QPACK_BUILD)/variant-$*.log 2>&1
	grep -q -F '$(qpack_fail_$*)' $(QPACK_BUILD)/variant-$*.log
	grep -q '^	1 error(s) found\.' $(QPACK_BUILD)/variant-$*.log
