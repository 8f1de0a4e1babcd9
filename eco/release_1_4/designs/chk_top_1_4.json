{
  "top": "chk_top",
  "files": [
    "build/eco/src/rtl/chk_sync.v",
    "build/eco/src/rtl/chk_reset_mux.v",
    "build/eco/src/rtl/chk_reset_sync.v",
    "build/eco/src/rtl/chk_clock_gate.v",
    "build/eco/src/rtl/chk_ring_station.v",
    "build/eco/src/rtl/chk_gear_ram.v",
    "build/eco/src/rtl/chk_fifo_ram.v",
    "build/eco/src/rtl/chk_csel_adder.v",
    "build/eco/src/rtl/chk_lane_prefix.v",
    "build/eco/src/rtl/chk_lane_hash.v",
    "build/eco/src/rtl/chk_lane_resolve.v",
    "build/eco/src/rtl/chk_lane_queue.v",
    "build/eco/src/rtl/chk_lane_bist.v",
    "build/eco/src/rtl/chk_lane_regs.v",
    "build/eco/src/rtl/chk_lane.v",
    "build/eco/src/rtl/chk_ingress.v",
    "build/eco/src/rtl/chk_arbiter.v",
    "build/eco/src/rtl/chk_counters.v",
    "build/eco/src/rtl/chk_bist_seq.v",
    "build/eco/src/rtl/chk_revision_bit.v",
    "build/eco/src/rtl/chk_ring_root.v",
    "build/eco/src/rtl/chk_top_regs.v",
    "build/eco/src/rtl/chk_top.v"
  ],
  "inc": [
    "build/eco/src/rtl"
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
      "build/eco/src/tb/chk_tb_pkg.sv",
      "build/eco/src/tb/chk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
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
      "+test=size_limits"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/chk_model.tcl",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "chk_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/chk_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
