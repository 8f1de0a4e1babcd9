# Testbench runs

BUILD ?= build
VERILATOR ?= verilator

BENCH_TOP := chk_tb
BENCH_FILES := tb/chk_tb_pkg.sv tb/chk_tb.sv
BENCH_DIR := $(BUILD)/bench
BENCH_PERIOD_NS := 0.889
BENCH_RUN_SECONDS := 300
BENCH_RANDOM_SEED ?= 1

# The ID's revision that every run expects, set here and in each sign-off configuration
BENCH_EXPECTED_REVISION ?= 7
BENCH_DEFINES = CHK_EXPECTED_REVISION=$(BENCH_EXPECTED_REVISION)

# One word a run: its plusargs without the plus signs, joined by commas
BENCH_RUNS := \
	test=workload \
	test=cases \
	test=backpressure \
	test=short_files \
	test=ring \
	test=bist \
	test=bist,mem_fault=u_lane2.u_gear_5.u_macro \
	test=bist,mem_fault=u_lane1.u_fifo.u_macro \
	test=resets \
	test=random,seed=1 \
	test=random,seed=2 \
	test=random,seed=3 \
	test=size_limits \
	test=identity \
	test=gear_reset \
	test=register_switch \
	test=small_sizes

# Runs repeated from a random start state of chk_top
BENCH_RANDOM_START_RUNS := test=resets test=short_files test=bist

BENCH_SOURCES := $(BENCH_FILES) $(RTL_FILES) $(RTL_MODEL_FILES)
BENCH_BINARY := $(BENCH_DIR)/verilator/V$(BENCH_TOP)
BENCH_FILE_LIST := $(BENCH_DIR)/files.f

# Judge one run from its exit status and log: the last line of the bench's own output must be
# BENCH PASS. Lines that begin with "- " are the simulator's closing report and are skipped.
define bench_run
	start=$$(date +%s.%N); \
	timeout $(BENCH_RUN_SECONDS) $(1) $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > "$$log" 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v '^- ' "$$log" | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$$log"; then \
	  verdict=pass; \
	else \
	  verdict=FAIL; failed=$$((failed + 1)); \
	fi; \
	printf "sim: %-48s %-4s %6.1f s  %s\n" "$$run" $$verdict $$seconds "$$log"; \
	grep '^FIGURE' "$$log" | sed 's/^/sim:     /'; \
	if [ $$verdict = FAIL ]; then grep -m 3 'BENCH FAIL\|%Error\|error' "$$log" | sed 's/^/sim:     /'; fi
endef

.PHONY: sim sim-build sim-fourstate sim-random-start

# Rebuild the bench when its defines change
$(BENCH_DIR)/defines.txt: FORCE
	@mkdir -p $(@D) && echo "$(BENCH_DEFINES)" > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

sim-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_SOURCES) $(RTL_INCLUDE_DIR)/chk_params.vh $(BENCH_DIR)/defines.txt
	@test -n "$(strip $(RTL_FILES))" || { echo "sim: RTL_FILES lists no design files"; exit 1; }
	@mkdir -p $(BENCH_DIR)/verilator
	@echo "sim: building $(BENCH_TOP) in Verilator"
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  -I$(RTL_INCLUDE_DIR) $(addprefix +define+,$(BENCH_DEFINES)) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator -o V$(BENCH_TOP) \
	  $(BENCH_SOURCES) > $(BENCH_DIR)/verilator/build.log 2>&1 || { tail -20 $(BENCH_DIR)/verilator/build.log; exit 1; }

# Every run in Verilator, as sign-off builds and runs the bench
sim: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/verilator/$$run.log; \
	  $(call bench_run,$(BENCH_BINARY)) \
	done; \
	echo "sim: $$failed of $(words $(BENCH_RUNS)) runs failed"; \
	test $$failed -eq 0

$(BENCH_FILE_LIST): $(BENCH_SOURCES) $(BENCH_DIR)/defines.txt
	@mkdir -p $(BENCH_DIR)
	@{ echo "+incdir+$(RTL_INCLUDE_DIR)"; for define in $(BENCH_DEFINES); do echo "+define+$$define"; done; for file in $(BENCH_SOURCES); do echo $$file; done; } > $@

# Every run in the team's simulator
sim-fourstate: $(BENCH_FILE_LIST)
	@test -n "$(call simulate,x,x,x)" || { echo "sim: no simulator command; tools/sim.mk defines it"; exit 1; }
	@mkdir -p $(BENCH_DIR)/fourstate
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/fourstate/$$run.log; \
	  $(call bench_run,$(call simulate,$(BENCH_FILE_LIST),$(BENCH_TOP),)) \
	done; \
	echo "sim: $$failed of $(words $(BENCH_RUNS)) runs failed"; \
	test $$failed -eq 0

# Runs from a random start state of the design, seeded with BENCH_RANDOM_SEED
sim-random-start: $(BENCH_FILE_LIST)
	@test -n "$(call simulate_random_start,x,x,x,x,1)" || { echo "sim: no simulator command; tools/sim.mk defines it"; exit 1; }
	@mkdir -p $(BENCH_DIR)/random-start
	@failed=0; \
	for run in $(BENCH_RANDOM_START_RUNS); do \
	  log=$(BENCH_DIR)/random-start/$$run.seed$(BENCH_RANDOM_SEED).log; \
	  $(call bench_run,$(call simulate_random_start,$(BENCH_FILE_LIST),$(BENCH_TOP),,chk_top,$(BENCH_RANDOM_SEED))) \
	done; \
	echo "sim: $$failed of $(words $(BENCH_RANDOM_START_RUNS)) runs failed"; \
	test $$failed -eq 0
