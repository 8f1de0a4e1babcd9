# RTL sources and lint

RTL_INCLUDE_DIR := rtl

RTL_LANE_FILES := \
	rtl/chk_sync.v \
	rtl/chk_reset_mux.v \
	rtl/chk_reset_sync.v \
	rtl/chk_clock_gate.v \
	rtl/chk_ring_station.v \
	rtl/chk_gear_ram.v \
	rtl/chk_fifo_ram.v \
	rtl/chk_csel_adder.v \
	rtl/chk_lane_prefix.v \
	rtl/chk_lane_hash.v \
	rtl/chk_lane_resolve.v \
	rtl/chk_lane_queue.v \
	rtl/chk_lane_bist.v \
	rtl/chk_lane_regs.v \
	rtl/chk_lane.v

RTL_TOP_FILES := \
	rtl/chk_ingress.v \
	rtl/chk_arbiter.v \
	rtl/chk_counters.v \
	rtl/chk_bist_seq.v \
	rtl/chk_revision_bit.v \
	rtl/chk_ring_root.v \
	rtl/chk_top_regs.v \
	rtl/chk_top.v

RTL_FILES := $(RTL_LANE_FILES) $(RTL_TOP_FILES)

# Simulation models of the kit's memories, clock gate, reset bypass cell and tie cells, never part of the design
RTL_MODEL_FILES := \
	models/fakeram_256x64.v \
	models/fakeregfile_128x64.v \
	models/ICGx1_ASAP7_75t_L.v \
	models/AO22x1_ASAP7_75t_L.v \
	models/TIEHIx1_ASAP7_75t_L.v \
	models/TIELOx1_ASAP7_75t_L.v

VERILATOR ?= verilator
VERILATOR_LINT = $(VERILATOR) --lint-only -Wall -I$(RTL_INCLUDE_DIR)

.PHONY: lint lint-lane lint-top

lint: lint-lane lint-top

lint-lane:
	@echo "lint: chk_lane"
	$(VERILATOR_LINT) --top-module chk_lane $(RTL_LANE_FILES) $(RTL_MODEL_FILES)

lint-top:
	@echo "lint: chk_top"
	@test -n "$(strip $(RTL_TOP_FILES))" || { echo "lint: RTL_TOP_FILES lists no files"; exit 1; }
	$(VERILATOR_LINT) --top-module chk_top $(RTL_FILES) $(RTL_MODEL_FILES)
