# Sign-off of every level

SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: signoff signoff-lane signoff-top release-check

RELEASE := 1.7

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

# Lane timing views for the top's sign-off and the hand-off, from the lane's sign-off extraction
# The layout's views take the layout tool's own extraction, whose capacitance is about 5% above
# sign-off's. The top's sign-off, the flat timing and the chip read sign-off's, so the views
# that they read are written from that extraction, after the lane's sign-off.
LANE_SIGNOFF_VIEWS := $(foreach corner,SS TT FF,$(BUILD)/lane/signoff_views/chk_lane_$(corner).lib)
$(BUILD)/lane/signoff_views/chk_lane_%.lib: $(SIGNOFF_OUT)/chk_lane/parasitics/%.spef $(BUILD)/lane/final.def flow/lane_views.tcl
	@mkdir -p $(@D)
	@echo "signoff: lane $* view from the lane's sign-off extraction"
	@$(call lane_logged,$(@D)/chk_lane_$*.log,$(LANE_ENV) LANE_VIEW_CORNER=$* LANE_VIEW_DIR=$(@D) LANE_VIEW_SPEF=$< \
		$(call layout,flow/lane_views.tcl))
.SECONDARY: $(LANE_SIGNOFF_VIEWS)

signoff-lane: $(BUILD)/lane/final.gds
	signoff run signoff/chk_lane.toml -j $(THREADS) --out $(SIGNOFF_OUT)/chk_lane

signoff-top: $(BUILD)/top/final.gds $(LANE_SIGNOFF_VIEWS)
	signoff run signoff/chk_top.toml -j $(THREADS) --out $(SIGNOFF_OUT)/chk_top

# The bench configurations' expected REVISION, new to this release
release-check:
	python3 checks/release_revision.py --release $(RELEASE) --revision $(BENCH_EXPECTED_REVISION) \
	    --record runs/release.rst --json design.json designs/chk_lane.json --toml signoff/chk_top.toml signoff/chk_lane.toml
