# Murphi models of the flow control and the pipelines

RUMUR = rumur
CC = cc
CFLAGS = -std=c11 -O2 -mcx16
THREADS = 2
SECONDS = 300
BUILD = $(abspath $(CURDIR)/../build/model)

MODELS = two_inputs one_input pipeline lone_end_markers
COUNTEREXAMPLES = no_hold_suspension no_request_condition space_in_characters \
	no_credit_bound header_meets_data stop_level_9_without_look_ahead rx_pipeline_uncounted stop_level_10 \
	spine_held_longer lone_end_marker_without_wait

# Model file and the constants that each run changes
two_inputs_MODEL = flow_control.m
one_input_MODEL = flow_control.m
one_input_SET = ONE_INPUT=true
pipeline_MODEL = pipeline.m
lone_end_markers_MODEL = pipeline.m
lone_end_markers_SET = LONE_END_MARKER=true

no_hold_suspension_MODEL = flow_control.m
no_hold_suspension_SET = HOLD_SUSPENSION=false
no_hold_suspension_EXPECT = deadlock

no_request_condition_MODEL = flow_control.m
no_request_condition_SET = ONE_INPUT=true REQUEST_CONDITION=false
no_request_condition_EXPECT = deadlock

space_in_characters_MODEL = flow_control.m
space_in_characters_SET = ONE_INPUT=true SPACE_IN_SEGMENTS=false
space_in_characters_EXPECT = buffer write finds no free segment

no_credit_bound_MODEL = flow_control.m
no_credit_bound_SET = CREDIT_BOUND=false
no_credit_bound_EXPECT = invariant "credit never above the limit" failed

header_meets_data_MODEL = pipeline.m
header_meets_data_SET = DATA_WAITS_FOR_HEADER=false
header_meets_data_EXPECT = header launch and data register meet at the fwd_ register

stop_level_9_without_look_ahead_MODEL = pipeline.m
stop_level_9_without_look_ahead_SET = STOP_LOOK_AHEAD=false FIFO_STOP=9
stop_level_9_without_look_ahead_EXPECT = output FIFO overflow

rx_pipeline_uncounted_MODEL = pipeline.m
rx_pipeline_uncounted_SET = COUNT_RX_PIPELINE=false
rx_pipeline_uncounted_EXPECT = buffer write finds no free segment

stop_level_10_MODEL = pipeline.m
stop_level_10_SET = FIFO_STOP=10
stop_level_10_EXPECT = output FIFO overflow

spine_held_longer_MODEL = pipeline.m
spine_held_longer_SET = SPINE_HOLD_EXTRA=1 LONE_END_MARKER=true
spine_held_longer_EXPECT = stale request wins a decision

lone_end_marker_without_wait_MODEL = pipeline.m
lone_end_marker_without_wait_SET = ARBITER_WAITS_FOR_GO=false LONE_END_MARKER=true
lone_end_marker_without_wait_EXPECT = output FIFO overflow

# Copy the model with its constants set, generate the verifier and build it
define build_verifier
	@echo "model $@: generating the verifier"
	@mkdir -p $(BUILD)
	@cp $($@_MODEL) $(BUILD)/$@.m
	@for setting in $($@_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name: .*;$$/  $$name: $$value;/" $(BUILD)/$@.m; \
	  grep -q "^  $$name: $$value;$$" $(BUILD)/$@.m || { echo "model $@: no constant $$name"; exit 1; }; \
	done
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --output $(BUILD)/$@.c $(BUILD)/$@.m
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
endef

.PHONY: all flow_control counterexamples clean $(MODELS) $(COUNTEREXAMPLES)
.NOTPARALLEL:

all: $(MODELS)

flow_control: two_inputs one_input

counterexamples: $(COUNTEREXAMPLES)

# Run a model that must hold
$(MODELS):
	$(build_verifier)
	@echo "model $@: checking, at most $(SECONDS) s"
	@start=$$(date +%s); \
	timeout $(SECONDS) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	grep -E "cover|states, .* rules fired" $(BUILD)/$@.log; \
	echo "model $@: $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$@.log; then \
	  grep -A3 "trace for the error" $(BUILD)/$@.log; \
	  echo "model $@: FAIL (exit $$status, log in $(BUILD)/$@.log)"; exit 1; \
	fi; \
	echo "model $@: PASS"

# Run a model with one rule removed, which must give its counterexample
$(COUNTEREXAMPLES):
	$(build_verifier)
	@echo "model $@: looking for the counterexample, at most $(SECONDS) s"
	@start=$$(date +%s); expect='$($@_EXPECT)'; \
	timeout $(SECONDS) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	grep -E "states, .* rules fired" $(BUILD)/$@.log; \
	echo "model $@: $$(( $$(date +%s) - start )) s, $$(grep -c ' fired\.$$' $(BUILD)/$@.log) steps"; \
	if [ $$status -ne 1 ] || ! grep -qF "$$expect" $(BUILD)/$@.log \
	   || ! grep -q "End of the error trace" $(BUILD)/$@.log; then \
	  echo "model $@: FAIL, no counterexample <$$expect> (exit $$status, log in $(BUILD)/$@.log)"; exit 1; \
	fi; \
	echo "model $@: PASS, found <$$expect>, trace in $(BUILD)/$@.log"

clean:
	rm -rf $(BUILD)
