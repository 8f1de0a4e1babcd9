# Clock gate tests

# This file is read before mk/rtl.mk, so the RTL lists are taken only inside recipes.
GATES := $(BUILD)/gates
GATES_TOP := chk_gates_tb
GATES_FILES := tb/chk_tb_pkg.sv tests/gates/chk_gates_tb.sv
GATES_FORCE_FILE := tests/gates/chk_gate_force.sv
GATES_RUNS := \
	test=fill \
	test=bist \
	test=bist,mem_fault=u_lane3.u_fifo.u_macro \
	test=bist,mem_fault=u_lane1.u_gear_6.u_macro,mem_fault_bit=37 \
	test=resets
GATES_JOBS ?= 1
GATES_CHECK_SECONDS ?= 3600

# Gates to hold shut; empty takes every chk_clock_gate instance of the RTL
# GATE_AFTER_RESET=1 holds each gate only from the end of the bench's first reset.
GATE_PATHS ?=
GATE_LEVEL ?= 0
GATE_AFTER_RESET ?=

# The runs that the self-test expects to fail, each for its own reason
GATES_BAD_PATH := u_lane2.u_fifo.u_wirte_gate
GATES_OPEN_GATE := u_lane1.u_queue.u_hold_gate

GATES_BINARY := $(GATES)/verilator/V$(GATES_TOP)

.PHONY: sim-gates sim-gates-verilator gates-list check-gates check-gates-selftest

# Every run in the team's simulator
sim-gates:
	@mkdir -p $(GATES)/fourstate
	@{ echo "+incdir+$(RTL_INCLUDE_DIR)"; for file in $(GATES_FILES) $(RTL_FILES) $(RTL_MODEL_FILES); do echo $$file; done; } > $(GATES)/files.f
	@failed=0; \
	for run in $(GATES_RUNS); do \
	  log=$(GATES)/fourstate/$$run.log; \
	  $(call bench_run,$(call simulate,$(GATES)/files.f,$(GATES_TOP),)) \
	done; \
	echo "sim-gates: $$((  $(words $(GATES_RUNS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# Every run in Verilator, as sign-off builds an extra bench
sim-gates-verilator:
	@mkdir -p $(GATES)/verilator
	@echo "sim-gates: building $(GATES_TOP) in Verilator"
	@$(VERILATOR) --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  -I$(RTL_INCLUDE_DIR) --top-module $(GATES_TOP) -Mdir $(GATES)/verilator -o V$(GATES_TOP) \
	  $(GATES_FILES) $(RTL_FILES) $(RTL_MODEL_FILES) > $(GATES)/verilator/build.log 2>&1 \
	  || { tail -20 $(GATES)/verilator/build.log; echo "sim-gates: 0 passed, 1 failed"; exit 1; }
	@failed=0; \
	for run in $(GATES_RUNS); do \
	  log=$(GATES)/verilator/$$run.log; \
	  $(call bench_run,$(GATES_BINARY)) \
	done; \
	echo "sim-gates: $$((  $(words $(GATES_RUNS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# Every clock gate instance of the RTL, with the gate wrapper and the memories read as black boxes
gates-list:
	@mkdir -p $(GATES)
	@yosys -q -p "read_slang -I$(RTL_INCLUDE_DIR) --blackboxed-module chk_clock_gate \
	  --blackboxed-module fakeram_256x64 --blackboxed-module fakeregfile_128x64 $(RTL_FILES) $(RTL_MODEL_FILES); \
	  hierarchy -top chk_top; flatten; select -write $(GATES)/gates.raw t:chk_clock_gate" \
	  || { echo "gates-list: the RTL could not be read"; exit 1; }
	@sed -n 's|^chk_top/||p' $(GATES)/gates.raw | sort > $(GATES)/gates.txt
	@test -s $(GATES)/gates.txt || { echo "gates-list: no clock gate found"; exit 1; }
	@echo "gates-list: $$(wc -l < $(GATES)/gates.txt) clock gates in $(GATES)/gates.txt"

# Hold each gate's enable low in turn: every gate must make some run fail
check-gates: $(if $(GATE_PATHS),,gates-list)
	@mkdir -p $(GATES)/faults
	@{ echo "+incdir+$(RTL_INCLUDE_DIR)"; for file in $(GATES_FILES) $(RTL_FILES) $(RTL_MODEL_FILES); do echo $$file; done; } > $(GATES)/files.f
	@$(if $(GATE_PATHS),for gate in $(GATE_PATHS); do echo $$gate; done > $(GATES)/faults/gates.txt,cp $(GATES)/gates.txt $(GATES)/faults/gates.txt)
	@checks/run_check.sh check_gates $(GATES)/faults/check_gates.log $(GATES_CHECK_SECONDS) \
	  python3 tests/gates/gate_faults.py --name check_gates --gates $(GATES)/faults/gates.txt --files $(GATES)/files.f \
	  --force-file $(GATES_FORCE_FILE) --top $(GATES_TOP) --level $(GATE_LEVEL) $(if $(GATE_AFTER_RESET),--after-reset) --runs "$(GATES_RUNS)" \
	  --period $(BENCH_PERIOD_NS) --seconds $(BENCH_RUN_SECONDS) --jobs $(GATES_JOBS) --out $(GATES)/faults \
	  -- $(call simulate,@FILES@,$(GATES_TOP),)

# A misspelt gate and a gate held open must both fail the check, each for its own reason
check-gates-selftest:
	@mkdir -p $(GATES)
	@failed=0; \
	for case in bad-path open-gate; do \
	  case $$case in \
	    bad-path) args="GATE_PATHS=$(GATES_BAD_PATH)"; reason="the force did not act in" ;; \
	    open-gate) args="GATE_PATHS=$(GATES_OPEN_GATE) GATE_LEVEL=1"; reason="unnoticed by every run" ;; \
	  esac; \
	  if $(MAKE) --no-print-directory check-gates $$args GATES=$(GATES)/selftest-$$case > $(GATES)/selftest-$$case.out 2>&1; then \
	    failed=$$((failed + 1)); echo "check_gates_selftest: $$case passed, but it must fail"; \
	  elif ! grep -q "check_gates: FAIL .*: $$reason" $(GATES)/selftest-$$case.out; then \
	    failed=$$((failed + 1)); echo "check_gates_selftest: $$case failed without \"$$reason\""; \
	  else \
	    echo "check_gates_selftest: $$case failed, as it must:"; \
	  fi; \
	  grep -E '^check_gates: (FAIL|FAILED)' $(GATES)/selftest-$$case.out | sed 's/^/check_gates_selftest:     /'; \
	done; \
	echo "check_gates_selftest: $$(( 2 - failed )) passed, $$failed failed"; \
	test $$failed -eq 0
