# Reference model and test cases

TCLSH ?= tclsh
BUILD ?= build
MODEL_BUILD := $(BUILD)/model
CASE_DIR := tests/cases

.PHONY: model model-selftest model-check model-long

model-selftest:
	$(TCLSH) model/selftest.tcl

# Regenerate the committed cases
model: model-selftest
	mkdir -p $(CASE_DIR)
	rm -f $(CASE_DIR)/*.hex
	$(TCLSH) model/gen_cases.tcl $(CASE_DIR)

# Compare a fresh set with the committed one
model-check: model-selftest
	rm -rf $(MODEL_BUILD)/check
	$(TCLSH) model/gen_cases.tcl $(MODEL_BUILD)/check
	diff -r -q $(CASE_DIR) $(MODEL_BUILD)/check
	@echo "model-check: committed cases match the model"

# Write the 131,071-byte chunk case, too large to commit
model-long:
	$(TCLSH) model/gen_cases.tcl $(MODEL_BUILD)/long forced_max
