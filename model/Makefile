RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
TIMEOUT ?= 300
BUILD ?= build

.PHONY: model clean

model: $(BUILD)/calendar_swap $(BUILD)/calendar_swap_double
	timeout $(TIMEOUT) $(BUILD)/calendar_swap > $(BUILD)/calendar_swap.log 2>&1 || { cat $(BUILD)/calendar_swap.log; exit 1; }
	grep -q 'No error found' $(BUILD)/calendar_swap.log
	grep 'states,' $(BUILD)/calendar_swap.log
	# the old rule must fail, and on the rewrite
	timeout $(TIMEOUT) $(BUILD)/calendar_swap_double > $(BUILD)/calendar_swap_double.log 2>&1; test $$? -eq 1
	grep 'calendar rewritten under a row in flight' $(BUILD)/calendar_swap_double.log
	grep 'states,' $(BUILD)/calendar_swap_double.log

$(BUILD)/%: %.m
	mkdir -p $(BUILD)
	$(RUMUR) --threads 1 --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

clean:
	rm -rf $(BUILD)
