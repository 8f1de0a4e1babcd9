# Newtown-CHK build

BUILD ?= build
THREADS ?= 8

.DEFAULT_GOAL := help

# Tool commands and the fragments of each part of the flow
include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "make lint        lint the RTL"
	@echo "make model       regenerate the test cases from the reference model"
	@echo "make sim         run every testbench run in the simulator"
	@echo "make sim-gates   run the clock gate tests in the simulator"
	@echo "make check-gates hold each clock gate shut in turn; every one must fail a gate test"
	@echo "make sim-ring-reset  ring accesses across a core reset, in the simulator"
	@echo "make lane-place  lane: synthesis, floorplan, global and detailed placement"
	@echo "make top-place   top: synthesis, floorplan and placement with the lane's abstract"
	@echo "make ci          what CI runs"
	@echo "make signoff     every level from a clean checkout, then sign-off"
	@echo "make handoff     every view of both levels in build/handoff, read back"
