# MURPHI MODELS OF THE MISS UNIT

MODEL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 600
RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_RUNS    := ic_miss_messages ic_miss_pipeline ic_miss_pipeline_one_way

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.pass)

$(MODEL_BUILD)/%.m: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	cp $< $@

# The pipeline model runs a second time with its one way enable change going
# to 01 instead of 00.
$(MODEL_BUILD)/ic_miss_pipeline_one_way.m: $(MODEL_DIR)/ic_miss_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  MASK_CHANGE_TO: 2;/  MASK_CHANGE_TO: 1;/' $< > $@
	grep -q '^  MASK_CHANGE_TO: 1;' $@

# Liveness finds the deadlocks, so the stuttering check is left off.
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (apt package rumur)"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# A verifier that stops without its closing verdict has failed, even when it
# exits with 0.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	timeout $(MODEL_TIMEOUT) $(abspath $<) > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 60 $(MODEL_BUILD)/$*.log; echo "model: $* failed"; exit 1; }
	@grep -q 'No error found' $(MODEL_BUILD)/$*.log || { tail -n 60 $(MODEL_BUILD)/$*.log; echo "model: $* gave no verdict"; exit 1; }
	@echo "model: $* $$(grep -A 2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -n 1 | tr -s ' \t' ' ')"
	@touch $@
