# Reference model, lane vectors and the protocol models

MODEL_BUILD := build/model
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_TIME_LIMIT := 300

.PHONY: model model-test vectors

vectors:
	python3 model/gen_vectors.py --out tests/cases

model-test:
	python3 model/test_model.py

# Model checking: both models must pass, and each variant must fail with the
# error that it was written to show.
model: $(MODEL_BUILD)/bank_protocol $(MODEL_BUILD)/bank_pipeline \
       $(MODEL_BUILD)/bank_protocol_early $(MODEL_BUILD)/bank_pipeline_r1 \
       $(MODEL_BUILD)/bank_pipeline_room
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/bank_protocol > $(MODEL_BUILD)/bank_protocol.log
	grep -q "No error found" $(MODEL_BUILD)/bank_protocol.log
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/bank_pipeline > $(MODEL_BUILD)/bank_pipeline.log
	grep -q "No error found" $(MODEL_BUILD)/bank_pipeline.log
	! timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/bank_protocol_early > $(MODEL_BUILD)/bank_protocol_early.log
	grep -q 'invariant "no increment lost or counted twice" failed' $(MODEL_BUILD)/bank_protocol_early.log
	! timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/bank_pipeline_r1 > $(MODEL_BUILD)/bank_pipeline_r1.log
	grep -q "read on the edge that writes the same address" $(MODEL_BUILD)/bank_pipeline_r1.log
	! timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/bank_pipeline_room > $(MODEL_BUILD)/bank_pipeline_room.log
	grep -q "readout has no room for a word that is being cleared" $(MODEL_BUILD)/bank_pipeline_room.log
	grep -h "states, " $(MODEL_BUILD)/bank_*.log

$(MODEL_BUILD)/bank_protocol.m $(MODEL_BUILD)/bank_pipeline.m: $(MODEL_BUILD)/%.m: model/%.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/bank_protocol_early.m: model/bank_protocol.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  EARLY_RESUME: false;/  EARLY_RESUME: true;/' $< > $@
	grep -q "^  EARLY_RESUME: true;" $@

$(MODEL_BUILD)/bank_pipeline_r1.m: model/bank_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  ORIGINAL_RULE: false;/  ORIGINAL_RULE: true;/' $< > $@
	grep -q "^  ORIGINAL_RULE: true;" $@

$(MODEL_BUILD)/bank_pipeline_room.m: model/bank_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  ROOM_FOR_READS_IN_FLIGHT: true;/  ROOM_FOR_READS_IN_FLIGHT: false;/' $< > $@
	grep -q "^  ROOM_FOR_READS_IN_FLIGHT: false;" $@

# The variants run on one thread, so that their traces are the shortest.
$(MODEL_BUILD)/bank_protocol.c $(MODEL_BUILD)/bank_pipeline.c: MODEL_THREADS := 2
$(MODEL_BUILD)/bank_protocol_early.c $(MODEL_BUILD)/bank_pipeline_r1.c \
  $(MODEL_BUILD)/bank_pipeline_room.c: MODEL_THREADS := 1

# The model checker comes from the distribution's package
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	command -v rumur >/dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/bank_%: $(MODEL_BUILD)/bank_%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

.SECONDARY: $(patsubst %,$(MODEL_BUILD)/%.c,bank_protocol bank_pipeline bank_protocol_early \
  bank_pipeline_r1 bank_pipeline_room)
