# ============================================================================
# Makefile  Murphi protocol models
# ============================================================================

BUILD          := ../../build/murphi
MODELS         := ide_messages ide_pipeline
MESSAGE_RULES  := OLDEST_FIRST KEYSW_IN_ORDER LOAD_AFTER_TAGS EXACT_POISON \
                  DEFER_CLOSE STREAM_TAG_LIMIT BANK_SLOT_ROTATES PARITY_BY_SEQUENCE
PIPELINE_RULES := BYPASS FORWARD_AT_CLOSE TAG_AT_CLOSE
CASES          := $(MESSAGE_RULES:%=ide_messages.%) $(PIPELINE_RULES:%=ide_pipeline.%)

RUMUR_FLAGS    := --threads 2 --pack-state off --deadlock-detection stuck
CFLAGS         := -O2 -mcx16 -pthread

.PHONY: all cases clean
.SECONDARY:
.SECONDEXPANSION:

# ============================================================================
# Models as decided
# ============================================================================

all: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.run: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $<

$(BUILD)/%.pass: $(BUILD)/%.run
	$< > $(BUILD)/$*.log || { tail -n 60 $(BUILD)/$*.log; exit 1; }
	grep -A2 'State Space Explored' $(BUILD)/$*.log | tail -n 1
	touch $@

# ============================================================================
# Counterexamples, one decided rule turned off at a time
# ============================================================================

# A variant that finds no error fails the target, so a renamed rule cannot
# pass unnoticed.
cases: $(CASES:%=$(BUILD)/cases/%.log)

$(BUILD)/cases/%.log: $$(basename $$*).m
	mkdir -p $(BUILD)/cases
	sed -E 's/^(  $(subst .,,$(suffix $*)) +): true;/\1: false;/' $< > $(BUILD)/cases/$*.m
	rumur $(RUMUR_FLAGS) --output $(BUILD)/cases/$*.c $(BUILD)/cases/$*.m
	cc $(CFLAGS) -o $(BUILD)/cases/$*.run $(BUILD)/cases/$*.c
	! $(BUILD)/cases/$*.run > $(BUILD)/cases/$*.trace
	grep -q 'error trace for the error' $(BUILD)/cases/$*.trace
	grep -m1 -A2 'error trace for the error' $(BUILD)/cases/$*.trace | tail -n 1
	mv $(BUILD)/cases/$*.trace $@

clean:
	rm -rf $(BUILD)
