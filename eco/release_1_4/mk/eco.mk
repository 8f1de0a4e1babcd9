# Metal-only change of release 1.4
# rtl/ and tb/ stay at release 1.3, so that the base layout is rebuilt exactly. The change's RTL
# and bench are the patches in eco/, applied to a copy in $(ECO_SRC).

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BENCH_DIR := $(ECO)/bench

.PHONY: eco-src eco-sim

# Copy rtl/ and tb/ and apply each patch
eco-src: $(ECO_SRC)/patched.stamp

$(ECO_SRC)/patched.stamp: $(ECO_PATCHES) $(wildcard rtl/*.v rtl/*.vh tb/*.sv)
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

# The patched bench on the patched RTL, with the run that shows the change's reason
eco-sim: eco-src
	@$(MAKE) --no-print-directory sim RTL_INCLUDE_DIR=$(ECO_SRC)/rtl BENCH_DIR=$(ECO_BENCH_DIR) \
	    RTL_FILES="$(addprefix $(ECO_SRC)/,$(RTL_FILES))" BENCH_FILES="$(addprefix $(ECO_SRC)/,$(BENCH_FILES))" \
	    BENCH_RUNS="$(BENCH_RUNS) test=small_sizes"

# The reason for the change, shown on release 1.3's RTL
# The patched bench's small_sizes run writes sizes of 9, 32 and 55, which that RTL takes, and
# must fail there on both the cut-latency bound and the rate.
ECO_REASON_DIR := $(ECO)/reason
.PHONY: eco-reason
eco-reason: eco-src
	@$(MAKE) --no-print-directory sim-build BENCH_DIR=$(ECO_REASON_DIR) BENCH_FILES="$(addprefix $(ECO_SRC)/,$(BENCH_FILES))"
	@log=$(ECO_REASON_DIR)/small_sizes.log; \
	timeout $(BENCH_RUN_SECONDS) $(ECO_REASON_DIR)/verilator/V$(BENCH_TOP) +test=small_sizes +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	status=$$?; \
	grep '^FIGURE small_sizes' $$log | sed 's/^/eco: /'; \
	taken=$$(grep -c 'taken by every lane and by the broadcast' $$log); \
	if [ $$status -ne 0 ] && [ $$taken -eq 3 ] && grep -q 'over the bound of' $$log && grep -q 'were refused in' $$log; then \
	    echo "eco: small_sizes fails on release 1.3's RTL on the latency bound and the rate, as the change's reason says"; \
	else \
	    echo "eco: small_sizes did not fail on release 1.3's RTL as the change's reason says (status $$status, $$taken of 3 sizes taken), see $$log"; \
	    exit 1; \
	fi

# The change's layout
# This file is read before the flow's fragments, so its prerequisites name the build folders
# directly and take the flow's lists only inside recipes.
ECO_LANE := $(ECO)/lane
ECO_TOP := $(ECO)/top
ECO_BASE_FILES := $(BUILD)/lane/final.def $(BUILD)/lane/final.gds $(BUILD)/top/final.def $(BUILD)/top/final.gds
ECO_LANE_VIEWS := $(ECO_LANE)/views/chk_lane.lef $(foreach corner,SS TT FF,$(ECO_LANE)/views/chk_lane_$(corner).lib)
ECO_TOP_VIEWS := $(ECO_TOP)/views/chk_lane.lef $(foreach corner,SS TT FF,$(ECO_TOP)/views/chk_lane_$(corner).lib)
ECO_TOP_STRIP_VIEWS := $(ECO_TOP)/strip/chk_top.lef $(foreach corner,SS TT FF,$(ECO_TOP)/strip/chk_top_$(corner).lib)
ECO_LANE_ENV = LANE_BUILD=$(ECO_LANE) LANE_THREADS=$(THREADS)
ECO_TOP_ENV = TOP_BUILD=$(ECO_TOP) TOP_THREADS=$(THREADS) LANE_BUILD=$(ECO_LANE)

.PHONY: eco-base eco-lane eco-top eco-layout eco-synth

eco-base: $(ECO)/base.ok
eco-lane: $(ECO_LANE)/final.gds $(ECO_LANE_VIEWS) $(ECO_LANE)/views/abstract.ok $(ECO_LANE)/gds_compare.txt
eco-top: $(ECO_TOP)/final.gds $(ECO_TOP)/gds_compare.txt
eco-layout: eco-lane eco-top eco-synth
eco-synth: $(ECO_LANE)/synth/synth.v $(ECO_TOP)/synth/synth.v

# The rebuilt base must be release 1.3's layout, byte for byte
$(ECO)/base.ok: $(ECO_BASE_FILES) eco/base.sha256
	@mkdir -p $(@D) && rm -f $@
	@echo "eco: the rebuilt base against the checksums of release 1.3"
	@cd $(BUILD) && sha256sum --check --strict $(CURDIR)/eco/base.sha256 | sed 's/^/eco: /' \
	    || { echo "eco: the rebuilt base is not release 1.3's layout"; exit 1; }
	@touch $@

# Lane change on the routed base lane, redone when its inputs' content changes
$(ECO_LANE)/change.stamp: $(ECO)/base.ok FORCE
	@$(call lane_stamp,$(ECO)/base.ok eco/lane_change.tcl $(LANE_SETTINGS))
$(ECO_LANE)/final.def: $(ECO_LANE)/change.stamp
	@echo "eco: lane change"
	@$(call lane_logged,$(ECO_LANE)/change.log,$(ECO_LANE_ENV) ECO_BASE=$(LANE) $(call layout,eco/lane_change.tcl))
$(ECO_LANE)/final.gds: $(ECO_LANE)/final.def flow/lane_gds.py
	@echo "eco: lane GDS"
	@$(call lane_logged,$(ECO_LANE)/final_gds.log,python3 flow/lane_gds.py --def $< $(LANE_GDS_ARGS) --out $@)

# The changed lane's views, one corner a session
$(ECO_LANE)/views/chk_lane_SS.lib $(ECO_LANE)/views/chk_lane.lef &: $(ECO_LANE)/final.def flow/lane_views.tcl
	@mkdir -p $(@D)
	@echo "eco: lane abstract and SS view"
	@$(call lane_logged,$(ECO_LANE)/views/chk_lane_SS.log,$(ECO_LANE_ENV) LANE_VIEW_CORNER=SS \
		LANE_VIEW_LEF=$(ECO_LANE)/views/chk_lane.lef $(call layout,flow/lane_views.tcl))
$(ECO_LANE)/views/chk_lane_%.lib: $(ECO_LANE)/final.def flow/lane_views.tcl
	@mkdir -p $(@D)
	@echo "eco: lane $* view"
	@$(call lane_logged,$(ECO_LANE)/views/chk_lane_$*.log,$(ECO_LANE_ENV) LANE_VIEW_CORNER=$* $(call layout,flow/lane_views.tcl))

# The top places the released abstract, so the changed lane's must be the same file
$(ECO_LANE)/views/abstract.ok: $(ECO_LANE)/views/chk_lane.lef $(BUILD)/lane/views/chk_lane.lef
	@rm -f $@
	@cmp $^ || { echo "eco: the changed lane's abstract differs from release 1.3's"; exit 1; }
	@echo "eco: the changed lane's abstract equals release 1.3's"
	@touch $@

# Top change on the routed base top, with the changed lane's views
$(ECO_TOP)/views/%: $(ECO_LANE)/views/% $(ECO_LANE)/views/abstract.ok
	@mkdir -p $(@D)
	cp $< $@
$(ECO_TOP)/change.stamp: $(ECO)/base.ok $(ECO_TOP_VIEWS) $(ECO_SRC)/patched.stamp FORCE
	@$(call lane_stamp,$(ECO)/base.ok $(ECO_TOP_VIEWS) $(ECO_SRC)/rtl/chk_ring_root.v eco/top_change.tcl $(TOP_SETTINGS))
$(ECO_TOP)/final.def: $(ECO_TOP)/change.stamp
	@echo "eco: top change"
	@$(call lane_logged,$(ECO_TOP)/change.log,$(ECO_TOP_ENV) ECO_BASE=$(TOP) ECO_RTL=$(ECO_SRC)/rtl \
		$(call layout,eco/top_change.tcl))
$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_LANE)/final.gds flow/lane_gds.py
	@echo "eco: top GDS with the changed lanes"
	@$(call lane_logged,$(ECO_TOP)/final_gds.log,python3 flow/lane_gds.py --def $< \
		$(subst $(TOP)/views/,$(ECO_TOP)/views/,$(subst $(LANE)/final.gds,$(ECO_LANE)/final.gds,$(TOP_GDS_ARGS))) --out $@)

# The changed strip's views for the chip, each in a session of its own
$(ECO_TOP)/strip/chk_top.lef: $(ECO_TOP)/final.def flow/top_views.tcl
	@echo "eco: strip abstract"
	@$(call lane_logged,$(ECO_TOP)/strip/chk_top_lef.log,$(ECO_TOP_ENV) TOP_VIEW_LEF=$@ $(call layout,flow/top_views.tcl))
$(ECO_TOP)/strip/chk_top_%.lib: $(ECO_TOP)/final.def flow/top_views.tcl
	@echo "eco: strip $* view"
	@$(call lane_logged,$(ECO_TOP)/strip/chk_top_$*.log,$(ECO_TOP_ENV) TOP_VIEW_CORNER=$* TOP_VIEW_SPEF=$(ECO_TOP)/final.spef \
		$(call layout,flow/top_views.tcl))

# Synthesis of the patched RTL, the reference of the changed netlists' equivalence
$(ECO_LANE)/synth/synth.v: $(ECO_SRC)/patched.stamp tools/synth.tcl constraints/chk_lane_func.sdc
	@echo "eco: synthesis of the patched lane"
	@mkdir -p $(@D)
	@$(call lane_logged,$(ECO_LANE)/synth/synth.log,$(call synthesize,chk_lane,constraints/chk_lane_func.sdc,$(@D),$(addprefix $(ECO_SRC)/,$(RTL_LANE_FILES))))
$(ECO_TOP)/synth/synth.v: $(ECO_SRC)/patched.stamp tools/synth.tcl constraints/chk_top_func.sdc
	@echo "eco: synthesis of the patched top, chk_lane as a black box"
	@mkdir -p $(@D)/box
	@{ echo "// Generated by mk/eco.mk from the patched chk_lane.v: the lane's ports alone, for synthesis of chk_top"; \
	  echo '`include "chk_params.vh"'; echo "(* blackbox *)"; \
	  sed -n '/^module chk_lane/,/^);/p' $(ECO_SRC)/rtl/chk_lane.v; echo "endmodule"; } > $(@D)/box/chk_lane_box.v
	@$(call lane_logged,$(ECO_TOP)/synth/synth.log,$(call synthesize,chk_top,constraints/chk_top_func.sdc,$(@D),\
		$(addprefix $(ECO_SRC)/,$(TOP_RTL)) $(@D)/box/chk_lane_box.v))

# Flat timing and the project's own checks on the change
.PHONY: eco-flat-timing eco-own-checks
ECO_SIGNOFF_LANE = $(BUILD)/signoff/chk_lane_1_4
ECO_SIGNOFF_TOP = $(BUILD)/signoff/chk_top_1_4
ECO_RTL_VARS = RTL_INCLUDE_DIR=$(ECO_SRC)/rtl RTL_FILES="$(addprefix $(ECO_SRC)/,$(RTL_FILES))"

eco-flat-timing:
	@$(MAKE) --no-print-directory top-flat-timing TOP_SIGNOFF=$(ECO_SIGNOFF_TOP) LANE_SIGNOFF=$(ECO_SIGNOFF_LANE) \
	    FLAT_REPORTS=$(ECO_TOP)/flat

# Scan on the changed final layouts, the four-state reset on the patched RTL, and BIST on the
# netlists that the change's sign-off writes
# The SLVT share is counted on release 1.3's layout, which holds the same cells.
eco-own-checks: eco-src
	@$(MAKE) --no-print-directory own-checks CHECKS=$(ECO)/checks \
	    SCAN_LANE_DEF=$(ECO_LANE)/final.def SCAN_TOP_DEF=$(ECO_TOP)/final.def $(ECO_RTL_VARS) \
	    BIST_GL_LANE_NETLIST=$(ECO_SIGNOFF_LANE)/layout/final.v BIST_GL_TOP_NETLIST=$(ECO_SIGNOFF_TOP)/layout/final.v

# Close-up of the spare cells that the change uses, with their nets
.PHONY: eco-image
eco-image: $(ECO_LANE)/change_closeup.png
$(ECO_LANE)/change_closeup.png: $(ECO_LANE)/final.def flow/change_closeup.tcl
	CHANGE_CLOSEUP_DEF=$< CHANGE_CLOSEUP_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/change_closeup.tcl

# Keep the views that pattern rules make, which make would take as intermediate
.SECONDARY: $(ECO_LANE_VIEWS) $(ECO_TOP_VIEWS) $(ECO_TOP_STRIP_VIEWS)

# The layers whose shapes the change altered, counted from the base's GDS and the change's
ECO_LYP = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
$(ECO_LANE)/gds_compare.txt: $(BUILD)/lane/final.gds $(ECO_LANE)/final.gds flow/gds_compare.py
	@python3 flow/gds_compare.py --before $(BUILD)/lane/final.gds --after $(ECO_LANE)/final.gds --lyp $(ECO_LYP) --out $@
$(ECO_TOP)/gds_compare.txt: $(BUILD)/top/final.gds $(ECO_TOP)/final.gds flow/gds_compare.py
	@python3 flow/gds_compare.py --before $(BUILD)/top/final.gds --after $(ECO_TOP)/final.gds --lyp $(ECO_LYP) --out $@
