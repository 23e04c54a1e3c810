# Model checks and the reference model

BUILD := ../build/model
THREADS := 4
TIME_LIMIT := 300
CC := cc
CFLAGS := -O2 -mcx16
RUMUR := rumur
RUMUR_FLAGS := --threads $(THREADS) --colour off --deadlock-detection stuck --set-capacity 268435456
PYTHON := python3

MODELS := messages picker picker-pair
MESSAGES_FAULTS := 1 2 3 4 5 6 7
PICKER_FAULTS := 1 2 3 4 5 6 7 8 9
VARIANTS := $(MESSAGES_FAULTS:%=messages-fault%) $(PICKER_FAULTS:%=picker-fault%)

.PHONY: model selftest reference clean
.PRECIOUS: $(BUILD)/%.m $(BUILD)/%.c

model: $(MODELS:%=$(BUILD)/%.verifier)
	@passed=0; failed=0; \
	for name in $(MODELS); do \
	  if ./check.sh pass $$name $(BUILD)/$$name.verifier $(TIME_LIMIT); then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Every broken variant must be caught
selftest: $(VARIANTS:%=$(BUILD)/%.verifier)
	@passed=0; failed=0; \
	for name in $(VARIANTS); do \
	  if ./check.sh fail $$name $(BUILD)/$$name.verifier $(TIME_LIMIT); then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

reference:
	$(PYTHON) mps_model.py

$(BUILD):
	mkdir -p $@

# Set FAULT in a copy of the model and make sure the edit took
$(BUILD)/messages-fault%.m: messages.m | $(BUILD)
	sed 's/^  FAULT : 0;$$/  FAULT : $*;/' $< > $@
	grep -q '^  FAULT : $*;$$' $@

# The picker with both partitions of a tile pair in use
$(BUILD)/picker-pair.m: picker.m | $(BUILD)
	sed 's/^  SPLIT_PAIR : false;$$/  SPLIT_PAIR : true;/' $< > $@
	grep -q '^  SPLIT_PAIR : true;$$' $@

$(BUILD)/picker-fault%.m: picker.m | $(BUILD)
	sed 's/^  FAULT : 0;$$/  FAULT : $*;/' $< > $@
	grep -q '^  FAULT : $*;$$' $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

clean:
	rm -rf $(BUILD)
