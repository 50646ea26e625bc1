# ===========================================================================
# Makefile : reference model checks and test case generation
# ===========================================================================

CC     ?= cc
CFLAGS  = -O2 -Wall -Wextra -std=c99
BUILD   = ../build/model
CASES   = ../tests/cases

.PHONY: all cases check clean

all: check cases

$(BUILD):
	mkdir -p $@

$(BUILD)/gen_cases: gen_cases.c klt_model.c klt_model.h | $(BUILD)
	$(CC) $(CFLAGS) -o $@ gen_cases.c klt_model.c

$(BUILD)/check_model: check_model.c klt_model.c klt_model.h | $(BUILD)
	$(CC) $(CFLAGS) -o $@ check_model.c klt_model.c

cases: $(BUILD)/gen_cases
	$(BUILD)/gen_cases $(CASES)

check: $(BUILD)/check_model
	$(BUILD)/check_model

clean:
	rm -f $(BUILD)/gen_cases $(BUILD)/check_model
