# ============================================================================
# Makefile : build and run the fill and lookup protocol models
# ============================================================================

BUILD   ?= ../build/murphi
THREADS ?= 4
CC      ?= cc
CFLAGS  := -std=c11 -O2 -mcx16
RUMUR   := rumur --threads $(THREADS)

MODELS  := fill_messages lookup_pipeline

.PHONY: model clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.result) $(BUILD)/fill_pop_on_error.result
	@cat $^

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Every model must finish with no error.
$(BUILD)/%.result: $(BUILD)/%
	timeout 300 $< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log || { tail -40 $(BUILD)/$*.log; exit 1; }
	echo "$*: $$(grep 'states,' $(BUILD)/$*.log | sed 's/^[[:space:]]*//')" > $@

# The earlier rule that ended a fill at its first error beat must fail.
$(BUILD)/fill_pop_on_error.m: fill_messages.m | $(BUILD)
	sed 's/POP_ON_ERROR : false/POP_ON_ERROR : true/' $< > $@
	grep -q 'POP_ON_ERROR : true' $@

$(BUILD)/fill_pop_on_error.c: $(BUILD)/fill_pop_on_error.m
	$(RUMUR) --output $@ $<

$(BUILD)/fill_pop_on_error.result: $(BUILD)/fill_pop_on_error
	! timeout 300 $< > $(BUILD)/fill_pop_on_error.log 2>&1
	grep -q 'fill ended before its last beat' $(BUILD)/fill_pop_on_error.log
	echo "fill_pop_on_error: fails as expected: $$(grep -m1 'Assertion failed' $(BUILD)/fill_pop_on_error.log | sed 's/.*: //')" > $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
