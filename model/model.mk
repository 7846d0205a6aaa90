MODEL_BUILD ?= build/model
MODEL_SOURCE_DIR ?= model
MODEL_NAMES ?= slice_protocol
MODEL_TIME_LIMIT ?= 300

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass)

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads 2 --pack-state off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# the verifier exits 0 after a clean search, and a run past the time limit counts as a failure
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { grep -v 'thread [0-9]*:\|further liveness' $(MODEL_BUILD)/$*.log | tail -60; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -E 'states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log | tail -1 > $@
	cat $@
