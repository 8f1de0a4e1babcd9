{
  "top": "chk_lane",
  "files": [
    "rtl/chk_sync.v",
    "rtl/chk_reset_mux.v",
    "rtl/chk_reset_sync.v",
    "rtl/chk_clock_gate.v",
    "rtl/chk_ring_station.v",
    "rtl/chk_gear_ram.v",
    "rtl/chk_fifo_ram.v",
    "rtl/chk_csel_adder.v",
    "rtl/chk_lane_prefix.v",
    "rtl/chk_lane_hash.v",
    "rtl/chk_lane_resolve.v",
    "rtl/chk_lane_queue.v",
    "rtl/chk_lane_bist.v",
    "rtl/chk_lane_regs.v",
    "rtl/chk_lane.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chk_tb",
    "files": [
      "rtl/chk_ingress.v",
      "rtl/chk_arbiter.v",
      "rtl/chk_counters.v",
      "rtl/chk_bist_seq.v",
      "rtl/chk_revision_bit.v",
      "rtl/chk_ring_root.v",
      "rtl/chk_top_regs.v",
      "rtl/chk_top.v",
      "tb/chk_tb_pkg.sv",
      "tb/chk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "defines": [
      "CHK_EXPECTED_REVISION=7"
    ],
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=backpressure",
      "+test=short_files",
      "+test=ring",
      "+test=bist",
      "+test=bist +mem_fault=u_lane2.u_gear_5.u_macro",
      "+test=bist +mem_fault=u_lane1.u_fifo.u_macro",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/plan.rst",
  "model": "model/chk_model.tcl",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/chk_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
