# Sign-off of every level

SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: signoff signoff-lane signoff-top release-check

RELEASE := 1.5

# The release's revision, both levels to GDS, sign-off of the lane and then the top, then the project's own checks
# Each step runs even when an earlier one fails, so that one run lists every miss.
signoff:
	@passed=0; failed=0; \
	for step in release-check lane-layout signoff-lane top-layout signoff-top top-flat-timing own-checks; do \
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

# The bench configurations' expected REVISION, new to this release
release-check:
	python3 checks/release_revision.py --release $(RELEASE) --revision $(BENCH_EXPECTED_REVISION) \
	    --record runs/release.rst --json design.json designs/chk_lane.json --toml signoff/chk_top.toml signoff/chk_lane.toml
