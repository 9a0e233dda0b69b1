# Protocol models (make model, outside CI)

MODEL_BUILD := $(or $(BUILD),build)/model
MODEL_THREADS ?= 4
MODEL_RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck
MODEL_CFLAGS := -O2 -mcx16
MODEL_RUNS := tracker messages messages_modes

.PHONY: model

$(MODEL_BUILD):
	mkdir -p $@

# the modes run is the message model with MODES set
$(MODEL_BUILD)/tracker.m: model/psb_tracker.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/messages.m: model/psb_messages.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/messages_modes.m: model/psb_messages.m | $(MODEL_BUILD)
	sed 's/^  MODES: false;/  MODES: true;/' $< > $@
	grep -q '^  MODES: true;' $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v rumur > /dev/null || { echo "model: rumur is not installed"; exit 1; }
	rumur $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

model:: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).verifier)
	@for run in $(MODEL_RUNS); do \
	  start=$$(date +%s); \
	  if ! $(MODEL_BUILD)/$$run.verifier > $(MODEL_BUILD)/$$run.log 2>&1; then \
	    echo "model $$run: FAIL, see $(MODEL_BUILD)/$$run.log"; \
	    grep -A 2 'error trace for' $(MODEL_BUILD)/$$run.log; \
	    exit 1; \
	  fi; \
	  grep -q 'No error found' $(MODEL_BUILD)/$$run.log || { echo "model $$run: no result"; exit 1; }; \
	  echo "model $$run: pass, $$(grep 'states,' $(MODEL_BUILD)/$$run.log | sed 's/^[[:space:]]*//; s/\.$$//'), $$(( $$(date +%s) - start )) s wall"; \
	done
