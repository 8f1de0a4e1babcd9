# Lane layout flow

LANE := $(BUILD)/lane
LANE_RTL ?= $(or $(RTL_LANE_FILES),$(sort $(wildcard rtl/*.v)))
LANE_ENV := LANE_BUILD=$(LANE) LANE_THREADS=$(THREADS)
LANE_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LANE_LIBS := $(foreach vt,LVT SLVT,$(addprefix $(LANE_LIB_DIR)/asap7sc7p5t_,SEQ_$(vt)_SS_nldm_220123.lib \
	INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz)) $(LANE_LIB_DIR)/fakeram_256x64.lib $(LANE_LIB_DIR)/fakeregfile_128x64.lib
LANE_SETTINGS := flow/lane_settings.tcl flow/lane_procs.tcl flow/spare_cells.tcl constraints/chk_lane_layout.sdc constraints/chk_lane_func.sdc \
	tools/layout_hooks.tcl

LANE_SYNTH_INPUTS = $(LANE_RTL) $(wildcard rtl/*.vh) tools/synth.tcl constraints/chk_lane_func.sdc
LANE_FLOORPLAN_INPUTS = $(LANE)/synth.v $(LANE_SETTINGS) flow/lane_2_floorplan.tcl flow/lane_macros.tcl \
	flow/lane_pdn.tcl flow/lane_pins.tcl flow/scan_swap.tcl
LANE_PLACE_INPUTS = $(LANE)/2_floorplan.def $(LANE_SETTINGS) flow/lane_3_place.tcl flow/scan_stitch.tcl
LANE_DETAIL_INPUTS = $(LANE)/3_place.def $(LANE_SETTINGS) flow/lane_4_detail.tcl
LANE_CTS_INPUTS = $(LANE)/4_detail.def $(LANE_SETTINGS) flow/lane_5_cts.tcl
LANE_GROUTE_INPUTS = $(LANE)/5_cts.def $(LANE_SETTINGS) flow/lane_6_groute.tcl
LANE_ROUTE_INPUTS = $(LANE)/6_groute.def $(LANE_SETTINGS) flow/lane_7_route.tcl
LANE_ECO_INPUTS = $(LANE)/7_route.def $(LANE_SETTINGS) flow/lane_7_eco.tcl
LANE_FINAL_INPUTS = $(LANE)/7_eco.def $(LANE_SETTINGS) flow/lane_8_final.tcl
LANE_VIEW_INPUTS = $(LANE)/final.def $(LANE_SETTINGS) flow/lane_views.tcl flow/handoff_procs.tcl
LANE_VIEW_CORNERS := SS TT FF
LANE_VIEWS := $(LANE)/views/chk_lane.lef $(foreach corner,$(LANE_VIEW_CORNERS),$(LANE)/views/chk_lane_$(corner).lib)

# The GDS takes the cells' own layouts; the memories have none and stay empty.
LANE_PLATFORM := $(FLOW_HOME)/platforms/asap7
LANE_GDS_ARGS := --tech $(LANE_PLATFORM)/KLayout/asap7.lyt \
	$(addprefix --lef $(LANE_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef) \
	$(addprefix --gds $(LANE_PLATFORM)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds) \
	--allow-empty 'fake*'

# Rewrite a stamp only when the checksums of its inputs change
# $(call lane_stamp,INPUTS)
lane_stamp = mkdir -p $(@D) && md5sum $(1) > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Show a command's output and keep it in a log; the command's own status counts
# $(call lane_logged,LOG,COMMAND)
lane_logged = { $(2) 2>&1; echo $$? > $(1).status; } | tee $(1); exit $$(cat $(1).status)

.PHONY: lane-synth lane-floorplan lane-gplace lane-detail lane-place lane-cts lane-groute lane-route lane-final \
	lane-gds lane-views lane-layout lane-check lane-equiv lane-ci lane-image lane-clean FORCE
FORCE:

lane-synth: $(LANE)/synth.v
lane-floorplan: $(LANE)/2_floorplan.def
lane-gplace: $(LANE)/3_place.def
lane-detail: $(LANE)/4_detail.def
lane-place: $(LANE)/4_detail.def
	@$(MAKE) --no-print-directory lane-check
lane-cts: $(LANE)/5_cts.def
lane-groute: $(LANE)/6_groute.def
lane-route: $(LANE)/7_route.def
lane-final: $(LANE)/final.def
lane-gds: $(LANE)/final.gds
lane-views: $(LANE_VIEWS)
lane-layout: $(LANE)/final.gds $(LANE_VIEWS) $(LANE)/final.png
	@$(MAKE) --no-print-directory lane-check

# Stamps
# A stage runs again only when the content of its inputs changes, because its stamp holds
# their checksums and is rewritten only when they differ.
$(LANE)/synth.stamp: FORCE
	@$(call lane_stamp,$(LANE_SYNTH_INPUTS))
$(LANE)/2_floorplan.stamp: $(LANE)/synth.v FORCE
	@$(call lane_stamp,$(LANE_FLOORPLAN_INPUTS))
$(LANE)/3_place.stamp: $(LANE)/2_floorplan.def FORCE
	@$(call lane_stamp,$(LANE_PLACE_INPUTS))
$(LANE)/4_detail.stamp: $(LANE)/3_place.def FORCE
	@$(call lane_stamp,$(LANE_DETAIL_INPUTS))
$(LANE)/5_cts.stamp: $(LANE)/4_detail.def FORCE
	@$(call lane_stamp,$(LANE_CTS_INPUTS))
$(LANE)/6_groute.stamp: $(LANE)/5_cts.def FORCE
	@$(call lane_stamp,$(LANE_GROUTE_INPUTS))
$(LANE)/7_route.stamp: $(LANE)/6_groute.def FORCE
	@$(call lane_stamp,$(LANE_ROUTE_INPUTS))
$(LANE)/7_eco.stamp: $(LANE)/7_route.def FORCE
	@$(call lane_stamp,$(LANE_ECO_INPUTS))
$(LANE)/8_final.stamp: $(LANE)/7_eco.def FORCE
	@$(call lane_stamp,$(LANE_FINAL_INPUTS))
$(LANE)/views/views.stamp: $(LANE)/final.def FORCE
	@$(call lane_stamp,$(LANE_VIEW_INPUTS))

# Stages
$(LANE)/synth.v: $(LANE)/synth.stamp
	@echo "lane: synthesis"
	@$(call lane_logged,$(LANE)/synth.log,$(call synthesize,chk_lane,constraints/chk_lane_func.sdc,$(LANE),$(LANE_RTL)))
$(LANE)/2_floorplan.def: $(LANE)/2_floorplan.stamp
	@echo "lane: floorplan"
	@$(call lane_logged,$(LANE)/2_floorplan.log,$(LANE_ENV) $(call layout,flow/lane_2_floorplan.tcl))
$(LANE)/3_place.def: $(LANE)/3_place.stamp
	@echo "lane: global placement"
	@$(call lane_logged,$(LANE)/3_place.log,$(LANE_ENV) $(call layout,flow/lane_3_place.tcl))
$(LANE)/4_detail.def: $(LANE)/4_detail.stamp
	@echo "lane: detailed placement"
	@$(call lane_logged,$(LANE)/4_detail.log,$(LANE_ENV) $(call layout,flow/lane_4_detail.tcl))
$(LANE)/5_cts.def: $(LANE)/5_cts.stamp
	@echo "lane: clock tree"
	@$(call lane_logged,$(LANE)/5_cts.log,$(LANE_ENV) $(call layout,flow/lane_5_cts.tcl))
$(LANE)/6_groute.def: $(LANE)/6_groute.stamp
	@echo "lane: global route"
	@$(call lane_logged,$(LANE)/6_groute.log,$(LANE_ENV) $(call layout,flow/lane_6_groute.tcl))
$(LANE)/7_route.def: $(LANE)/7_route.stamp
	@echo "lane: detailed route"
	@$(call lane_logged,$(LANE)/7_route.log,$(LANE_ENV) $(call layout,flow/lane_7_route.tcl))
$(LANE)/7_eco.def: $(LANE)/7_eco.stamp
	@echo "lane: ECO on the routed database"
	@$(call lane_logged,$(LANE)/7_eco.log,$(LANE_ENV) $(call layout,flow/lane_7_eco.tcl))
$(LANE)/final.def: $(LANE)/8_final.stamp
	@echo "lane: final layout, netlist and timing"
	@$(call lane_logged,$(LANE)/8_final.log,$(LANE_ENV) $(call layout,flow/lane_8_final.tcl))
$(LANE)/final.gds: $(LANE)/final.def flow/lane_gds.py
	@echo "lane: GDS"
	@$(call lane_logged,$(LANE)/final_gds.log,python3 flow/lane_gds.py --def $< $(LANE_GDS_ARGS) --out $@)

# Abstract and timing views for the top, one corner a session
# With several corners loaded, every view would take the slow corner's clock-to-output.
$(LANE)/views/chk_lane_SS.lib $(LANE)/views/chk_lane.lef &: $(LANE)/views/views.stamp
	@echo "lane: abstract and SS view"
	@$(call lane_logged,$(LANE)/views/chk_lane_SS.log,$(LANE_ENV) LANE_VIEW_CORNER=SS \
		LANE_VIEW_LEF=$(LANE)/views/chk_lane.lef $(call layout,flow/lane_views.tcl))
$(LANE)/views/chk_lane_%.lib: $(LANE)/views/views.stamp
	@echo "lane: $* view"
	@$(call lane_logged,$(LANE)/views/chk_lane_$*.log,$(LANE_ENV) LANE_VIEW_CORNER=$* $(call layout,flow/lane_views.tcl))

# Floorplan and scan check on every stage that exists
lane-check: $(LANE)/3_place.def
	@echo "lane: floorplan check"
	CHECK_DEF=$(LANE)/2_floorplan.def CHECK_STAGE=floorplan openroad -exit -no_splash checks/floorplan_check.tcl
	CHECK_DEF=$(LANE)/3_place.def CHECK_STAGE=global openroad -exit -no_splash checks/floorplan_check.tcl
	@if [ $(LANE)/4_detail.def -nt $(LANE)/3_place.def ]; then \
	  CHECK_DEF=$(LANE)/4_detail.def CHECK_STAGE=detailed openroad -exit -no_splash checks/floorplan_check.tcl; fi

# Equivalence of the globally placed netlist to the RTL, scan held off
lane-equiv: $(LANE)/equiv/net.v $(LANE)/equiv/ref.v $(LANE)/equiv/job.yaml
	@echo "lane: equivalence"
	@$(call lane_logged,$(LANE)/equiv/equiv.log,$(call equivalence,$(LANE)))
$(LANE)/equiv/net.v: $(LANE)/3_place.def flow/lane_equiv_netlist.tcl
	@mkdir -p $(@D)
	@$(call lane_logged,$(LANE)/equiv/net.log,$(LANE_ENV) $(call layout,flow/lane_equiv_netlist.tcl))
$(LANE)/equiv/ref.v: $(LANE)/synth.stamp
	@mkdir -p $(@D)
	@$(call lane_logged,$(LANE)/equiv/ref.log,$(call equiv_reference,chk_lane,$@,$(LANE_LIBS),$(LANE_RTL)))
$(LANE)/equiv/job.yaml: tools/equiv_lane.yaml
	@mkdir -p $(@D)
	@$(call equiv_job,$<,$@,$(LANE_LIBS))

# What CI runs of the lane: the flow through global placement, the check and the equivalence
lane-ci: lane-gplace
	@$(MAKE) --no-print-directory lane-check
	@$(MAKE) --no-print-directory lane-equiv

# Pictures of the placed and the routed lane
lane-image: $(LANE)/lane.png
$(LANE)/lane.png: $(LANE)/4_detail.def flow/lane_image.tcl
	LANE_IMAGE_DEF=$< LANE_IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/lane_image.tcl
$(LANE)/final.png: $(LANE)/final.def flow/lane_image.tcl
	LANE_IMAGE_DEF=$< LANE_IMAGE_PNG=$@ LANE_IMAGE_WIRES=1 QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/lane_image.tcl

lane-clean:
	rm -rf $(LANE)
