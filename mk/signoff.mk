# Sign-off of every level

SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: signoff signoff-lane signoff-top signoff-lane-change signoff-top-change

# Release 1.3's layout of both levels, the metal-only change of release 1.4 on it, sign-off of
# the changed lane and then the changed top, then the project's own checks on the change
# Each step runs even when an earlier one fails, so that one run lists every miss.
signoff:
	@passed=0; failed=0; \
	for step in lane-layout top-layout eco-layout signoff-lane-change signoff-top-change eco-flat-timing eco-own-checks; do \
	    echo "signoff: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "signoff: $$step passed"; \
	    else \
	        failed=$$((failed + 1)); echo "signoff: $$step FAILED"; \
	    fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-lane: $(BUILD)/lane/final.gds
	signoff run signoff/chk_lane.toml -j $(THREADS) --out $(SIGNOFF_OUT)/chk_lane

signoff-top: $(BUILD)/top/final.gds
	signoff run signoff/chk_top.toml -j $(THREADS) --out $(SIGNOFF_OUT)/chk_top

# The change's configurations, on the changed layouts
signoff-lane-change: eco-lane eco-synth
	signoff run signoff/chk_lane_1_4.toml -j $(THREADS) --out $(SIGNOFF_OUT)/chk_lane_1_4

signoff-top-change: eco-top eco-synth
	signoff run signoff/chk_top_1_4.toml -j $(THREADS) --out $(SIGNOFF_OUT)/chk_top_1_4
