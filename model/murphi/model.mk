# PROTOCOL MODELS

MODEL_DIR     ?= build/model
MODEL_SOURCE  := model/murphi
MODEL_SECONDS ?= 300
MODEL_THREADS ?= 2

# Each run names its model, the constants it changes and, for a run that must fail, the error it must report.
MODEL_RUNS := buffer_life buffer_life_no_free_credits buffer_life_no_free_hold buffer_life_free_before_link \
	bank_pipeline bank_pipeline_two_halves bank_pipeline_two_halves_saturated \
	bank_pipeline_no_free_credits bank_pipeline_no_free_hold

buffer_life_MODEL := buffer_life
buffer_life_no_free_credits_MODEL := buffer_life
buffer_life_no_free_credits_SET := FREE_FLOW=false
buffer_life_no_free_credits_EXPECT := free queue overflow, freed index lost
buffer_life_no_free_hold_MODEL := buffer_life
buffer_life_no_free_hold_SET := FREE_HOLD=false
buffer_life_no_free_hold_EXPECT := at most one queued write per buffer
buffer_life_free_before_link_MODEL := buffer_life
buffer_life_free_before_link_SET := FREE_AFTER_LINK=false
buffer_life_free_before_link_EXPECT := link entry read before it was written

bank_pipeline_MODEL := bank_pipeline
bank_pipeline_two_halves_MODEL := bank_pipeline
bank_pipeline_two_halves_SET := HALVES=2 BACKGROUND_READS=false
bank_pipeline_two_halves_saturated_MODEL := bank_pipeline
bank_pipeline_two_halves_saturated_SET := HALVES=2 QUEUE_DEPTH=1
bank_pipeline_no_free_credits_MODEL := bank_pipeline
bank_pipeline_no_free_credits_SET := FREE_FLOW=false
bank_pipeline_no_free_credits_EXPECT := free queue overflow, freed index lost
bank_pipeline_no_free_hold_MODEL := bank_pipeline
bank_pipeline_no_free_hold_SET := FREE_HOLD=false
bank_pipeline_no_free_hold_EXPECT := more than one queued write matches a read

.PHONY: model model-murphi
model: model-murphi
model-murphi: $(MODEL_RUNS:%=$(MODEL_DIR)/%.log)
	@cat $^

# The verifier's exit code and its summary line are both checked, because a verifier that crashes or hits the
# time limit prints no summary.

$(MODEL_DIR)/%.log: $(MODEL_SOURCE)/buffer_life.m $(MODEL_SOURCE)/bank_pipeline.m $(MODEL_SOURCE)/model.mk
	@command -v rumur > /dev/null || { echo "rumur not found, install the rumur package"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	cp $(MODEL_SOURCE)/$($*_MODEL).m $(MODEL_DIR)/$*.m
	@for setting in $($*_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^\( *$$name *: *\)[^;]*;/\1$$value;/" $(MODEL_DIR)/$*.m; \
	  grep -q "^ *$$name *: *$$value;" $(MODEL_DIR)/$*.m || { echo "$*: constant $$name not found"; exit 1; }; \
	done
	rumur --quiet --pack-state off --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$*.c $(MODEL_DIR)/$*.m
	gcc -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@start=$$(date +%s); status=0; \
	timeout $(MODEL_SECONDS) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.out 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o "[0-9]* states, [0-9]* rules fired" $(MODEL_DIR)/$*.out); \
	if [ $$status -eq 124 ]; then echo "$*: no result within $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ -z "$($*_EXPECT)" ]; then \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.out; then \
	    echo "$*: FAIL, see $(MODEL_DIR)/$*.out"; exit 1; fi; \
	  result="pass"; \
	else \
	  if [ $$status -eq 0 ] || ! grep -qF "$($*_EXPECT)" $(MODEL_DIR)/$*.out; then \
	    echo "$*: FAIL, expected \"$($*_EXPECT)\", see $(MODEL_DIR)/$*.out"; exit 1; fi; \
	  result="fails as expected: $($*_EXPECT)"; \
	fi; \
	echo "$*: $$result, $$states, $$seconds s" > $@
