# Protocol models: make -f model/model.mk model

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(MODEL_DIR)/../build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300

RUMUR ?= rumur
MODEL_CC ?= gcc

MODELS := messages rob_pipeline

.PHONY: model model-test
.SECONDARY:
model: $(MODELS:%=$(MODEL_BUILD)/%.pass)

# A state from which no rule can fire is a deadlock. A regular end of a run
# keeps a rule enabled that checks it.
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# A run that times out, crashes or prints no verdict fails like an error.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	rm -f $@
	/usr/bin/time -f "wall %e s, peak %M KB" -o $(MODEL_BUILD)/$*.time \
	  timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { tail -40 $(MODEL_BUILD)/$*.log; echo "$*: model check failed"; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log \
	  || { echo "$*: no verdict in $(MODEL_BUILD)/$*.log"; exit 1; }
	grep -A3 "State Space Explored" $(MODEL_BUILD)/$*.log | tail -2 | tee $@
	cat $(MODEL_BUILD)/$*.time | tee -a $@

model-test:
	python3 -m pytest -q -p no:cacheprovider $(MODEL_DIR)/../tests/model
