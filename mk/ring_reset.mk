# Ring accesses across a core reset

# This file is read before mk/rtl.mk, so the RTL lists are taken only inside recipes.
RING_RESET := $(BUILD)/ring_reset
RING_RESET_TOP := chk_ring_reset_tb
RING_RESET_FILES := tb/chk_tb_pkg.sv tests/ring_reset/chk_ring_reset_tb.sv
RING_RESET_SEEDS ?= 1

# Each station with each of its accesses, the access in flight across the reset and offered
# just after it. One word a run: its plusargs without the plus signs, joined by commas.
RING_RESET_ACCESSES := \
	station=top,access=counter_read \
	$(foreach lane,0 1 2 3,$(foreach access,max_write stage_write min_read gear_write,station=lane$(lane),access=$(access))) \
	$(foreach access,min_write max_write stage_write gear_write,station=broadcast,access=$(access))
RING_RESET_RUNS := $(foreach test,inflight after,$(foreach seed,$(RING_RESET_SEEDS), \
	$(addprefix test=$(test)$(comma)seed=$(seed)$(comma),$(RING_RESET_ACCESSES))))

RING_RESET_BINARY := $(RING_RESET)/verilator/V$(RING_RESET_TOP)

.PHONY: sim-ring-reset sim-ring-reset-verilator

# Every run in the team's simulator
sim-ring-reset:
	@mkdir -p $(RING_RESET)/fourstate
	@{ echo "+incdir+$(RTL_INCLUDE_DIR)"; for file in $(RING_RESET_FILES) $(RTL_FILES) $(RTL_MODEL_FILES); do echo $$file; done; } > $(RING_RESET)/files.f
	@failed=0; \
	for run in $(RING_RESET_RUNS); do \
	  log=$(RING_RESET)/fourstate/$$run.log; \
	  $(call bench_run,$(call simulate,$(RING_RESET)/files.f,$(RING_RESET_TOP),)) \
	done; \
	echo "sim-ring-reset: $$((  $(words $(RING_RESET_RUNS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# Every run in Verilator
sim-ring-reset-verilator:
	@mkdir -p $(RING_RESET)/verilator
	@echo "sim-ring-reset: building $(RING_RESET_TOP) in Verilator"
	@$(VERILATOR) --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  -I$(RTL_INCLUDE_DIR) --top-module $(RING_RESET_TOP) -Mdir $(RING_RESET)/verilator -o V$(RING_RESET_TOP) \
	  $(RING_RESET_FILES) $(RTL_FILES) $(RTL_MODEL_FILES) > $(RING_RESET)/verilator/build.log 2>&1 \
	  || { tail -20 $(RING_RESET)/verilator/build.log; echo "sim-ring-reset: 0 passed, 1 failed"; exit 1; }
	@failed=0; \
	for run in $(RING_RESET_RUNS); do \
	  log=$(RING_RESET)/verilator/$$run.log; \
	  $(call bench_run,$(RING_RESET_BINARY)) \
	done; \
	echo "sim-ring-reset: $$((  $(words $(RING_RESET_RUNS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0
