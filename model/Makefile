RUMUR ?= rumur
CC = cc
CFLAGS = -std=c11 -O2 -mcx16
BUILD ?= ../build/model
THREADS ?= 4
TIMEOUT ?= 300

MODELS = seq_messages seq_pipeline

# the message model ends in a state with only its "finished" rule enabled,
# and the pipeline clock is always enabled, so it checks stalls itself
seq_messages_DEADLOCK = stuck
seq_pipeline_DEADLOCK = off

.PHONY: all clean $(MODELS)
.SECONDARY:
.DELETE_ON_ERROR:

all: $(MODELS)

$(MODELS): %: $(BUILD)/%
	@echo "model $*: running (limit $(TIMEOUT) s)"
	@status=0; timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -A2 "^State Space Explored" $(BUILD)/$*.log | tail -1; \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, time-out after $(TIMEOUT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -E "failed|eadlock|error" $(BUILD)/$*.log | head -5; \
	  echo "model $*: FAIL, exit status $$status, see $(BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model $*: PASS"

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --colour off --threads $(THREADS) \
	  --deadlock-detection $($*_DEADLOCK) --output $@ $<

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
