# =============================================================================
# model.mk
# Model checks of the ordering protocol and bank pipeline
# =============================================================================

# The checker is Debian's rumur package. Each model is translated to C,
# compiled and run, and its log and a pass stamp go to build/model.

MODEL_DIR     := $(BUILD)/model
MODEL_SOURCES := $(wildcard model/*.m)
MODEL_THREADS ?= 3
MODEL_LIMIT   ?= 300

# Deadlock is checked as a state with no enabled rule. The bank model steps
# one clock per rule, so an idle cycle that repeats its state is normal.
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck

# Never -march=native, which the host compiler is known to miscompile
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16

.PHONY: model
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.checker

model: $(patsubst model/%.m,$(MODEL_DIR)/%.pass,$(MODEL_SOURCES))

$(MODEL_DIR):
	mkdir -p $@

$(MODEL_DIR)/%.c: model/%.m | $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.checker: $(MODEL_DIR)/%.c
	gcc $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run fails on any reported error, a missing verdict or the time limit
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.checker
	@rm -f $@
	@start=$$(date +%s); \
	timeout --kill-after=10 $(MODEL_LIMIT) $< > $(MODEL_DIR)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' $(MODEL_DIR)/$*.log | tail -n 1); \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	  echo "FAIL model $*: no verdict within $(MODEL_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  grep -m 3 -E "failed|violated|deadlock|error" $(MODEL_DIR)/$*.log; \
	  echo "FAIL model $*: see $(MODEL_DIR)/$*.log"; exit 1; \
	fi; \
	echo "PASS model $*: $$states states in $$seconds s"; \
	echo "$$states states in $$seconds s" > $@
