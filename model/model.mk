MODEL_BUILD ?= build/model
MODEL_SOURCE_DIR ?= model
MODEL_TIME_LIMIT ?= 300
MODEL_THREADS ?= 2

# runs that must find no error
MODEL_NAMES ?= slice_protocol slice_pipeline

# runs that must find a counterexample, each with a line of its expected error
MODEL_FAULTS ?= slice_protocol.lost_rule_removed slice_pipeline.lanes_at_decision slice_pipeline.lost_rule_removed slice_pipeline.start_before_beats

# constants that a run sets in a copy of its model
MODEL_SET_slice_protocol.lost_rule_removed = FAULT=1
MODEL_SET_slice_pipeline.lanes_at_decision = FAULT=1
MODEL_SET_slice_pipeline.lost_rule_removed = FAULT=2
MODEL_SET_slice_pipeline.start_before_beats = START_AFTER_BEATS=false

MODEL_EXPECT_slice_protocol.lost_rule_removed = deadlock
MODEL_EXPECT_slice_pipeline.lanes_at_decision = a part is decided without its beats
MODEL_EXPECT_slice_pipeline.lost_rule_removed = the sequencer makes no progress after the lanes stop
MODEL_EXPECT_slice_pipeline.start_before_beats = the evaluation counts beats of a lane outside the slice

# every cycle of the pipeline model fires a rule, so only a state with no rule at all is a deadlock there
MODEL_RUMUR_FLAGS_slice_protocol =
MODEL_RUMUR_FLAGS_slice_pipeline = --deadlock-detection stuck

model_base = $(firstword $(subst ., ,$(1)))

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass) $(MODEL_FAULTS:%=$(MODEL_BUILD)/%.caught)

# a run's copy of its model, with each constant checked after the edit
.SECONDEXPANSION:
$(MODEL_BUILD)/%.m: $(MODEL_SOURCE_DIR)/$$(call model_base,$$*).m
	mkdir -p $(@D)
	cp $< $@.tmp
	for setting in $(MODEL_SET_$*); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $@.tmp; \
	  grep -q "^  $$name: $$value;" $@.tmp || { echo "model: no constant $$name in $<" >&2; exit 1; }; \
	done
	mv $@.tmp $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --pack-state off $(MODEL_RUMUR_FLAGS_$(call model_base,$*)) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# the verifier exits 0 after a clean search, and a run past the time limit counts as a failure
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	rm -f $@
	start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { grep -v 'thread [0-9]*:\|further liveness' $(MODEL_BUILD)/$*.log | tail -60; echo "model: $* failed" >&2; exit 1; }; \
	grep -q 'No error found' $(MODEL_BUILD)/$*.log; \
	echo "$* no error, $$(grep -E 'states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//; s/ in [0-9]*s\.$$//'), wall $$(( $$(date +%s) - start )) s" > $@
	cat $@

# a fault run passes only when the verifier stops on its expected error within the time limit
$(MODEL_BUILD)/%.caught: $(MODEL_BUILD)/%.verifier
	rm -f $@
	start=$$(date +%s); status=0; \
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '$(MODEL_EXPECT_$*)' $(MODEL_BUILD)/$*.log; then \
	  tail -20 $(MODEL_BUILD)/$*.log; echo "model: fault run $* found no counterexample (status $$status)" >&2; exit 1; \
	fi; \
	echo "$* counterexample: $(MODEL_EXPECT_$*), $$(grep -E 'states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//; s/ in [0-9]*s\.$$//'), wall $$(( $$(date +%s) - start )) s" > $@
	cat $@
