# Protocol models: make -f model/model.mk model

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(MODEL_DIR)/../build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300

RUMUR ?= rumur
MODEL_CC ?= gcc

MODELS := messages rob_pipeline credit_link

# Bad inputs, each expected to fail with the error on its first line
MODEL_CASES_DIR := $(MODEL_DIR)/../tests/cases/model
MODEL_CASES := credit_link_wrap credit_link_wrap_stall

.PHONY: model model-cases model-test
.SECONDARY:
model: $(MODELS:%=$(MODEL_BUILD)/%.pass) model-cases
model-cases: $(MODEL_CASES:%=$(MODEL_BUILD)/cases/%.fail)

# A state from which no rule can fire is a deadlock. A regular end of a run
# keeps a rule enabled that checks it.
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/cases/%.c: $(MODEL_CASES_DIR)/%.m
	mkdir -p $(MODEL_BUILD)/cases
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

# A case passes only when its verifier exits with an error and names the
# expected one. A time-out, a crash or a clean run fails.
$(MODEL_BUILD)/cases/%.fail: $(MODEL_BUILD)/cases/%.verifier
	rm -f $@
	expected="$$(sed -n '1s/^-- Expected error: //p' $(MODEL_CASES_DIR)/$*.m)"; \
	test -n "$$expected" || { echo "$*: no expected error on the first line"; exit 1; }; \
	status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/cases/$*.log 2>&1 || status=$$?; \
	test $$status -eq 1 || { tail -20 $(MODEL_BUILD)/cases/$*.log; echo "$*: exit status $$status, expected 1"; exit 1; }; \
	grep -A2 "error trace for the error" $(MODEL_BUILD)/cases/$*.log | grep -qF "$$expected" \
	  || { tail -20 $(MODEL_BUILD)/cases/$*.log; echo "$*: did not fail with $$expected"; exit 1; }; \
	echo "$*: failed as expected ($$expected)" | tee $@

model-test:
	python3 -m pytest -q -p no:cacheprovider $(MODEL_DIR)/../tests/model
