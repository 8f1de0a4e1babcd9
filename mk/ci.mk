# Continuous integration

CI_OUT := $(BUILD)/ci
SIGNOFF ?= signoff
SIGNOFF_CORES ?= $(THREADS)
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
CI_STEPS := lint model-check release-check ci-bench sim-gates sim-ring-reset check-gates check-gates-selftest lane-ci top-place top-check ci-early-lane ci-early-top check-scan ci-bist check-xreset check-slvt

.PHONY: ci ci-bench ci-early-lane ci-early-top ci-bist

# Run every step, then report the count of passes and failures
ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; then \
	        passed=$$((passed + 1)); echo "ci: $$step passed"; \
	    else \
	        failed=$$((failed + 1)); echo "ci: $$step FAILED"; tail -n 40 $(CI_OUT)/$$step.log; \
	    fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Bench, design and lock at the top, then the mutants
ci-bench:
	$(SIGNOFF) run signoff/chk_top.toml -j $(SIGNOFF_CORES) --only $(CI_SIGNOFF_CHECKS) --out $(CI_OUT)/signoff_top

# Constraints and taps of each level before routing
ci-early-lane: $(BUILD)/lane/3_place.def
	$(SIGNOFF) run signoff/chk_lane.toml -j $(SIGNOFF_CORES) --early $< --out $(CI_OUT)/early_lane

ci-early-top: $(BUILD)/top/4_detail.def
	$(SIGNOFF) run signoff/chk_top.toml -j $(SIGNOFF_CORES) -D lane_views=$(BUILD)/top/views --early $< --out $(CI_OUT)/early_top

# Memory BIST on the placed netlists, because CI stops before routing
ci-bist: $(SCAN)/lane.v $(SCAN)/top.v
	@$(MAKE) --no-print-directory check-bist-sample BIST_GL_LANE_NETLIST=$(SCAN)/lane.v BIST_GL_TOP_NETLIST=$(SCAN)/top.v
