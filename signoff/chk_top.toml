# Subsystem top: sign-off configuration of the implementation
include = ["signoff/chk_top.limits.toml", "signoff/chk_top.impl.toml"]
design = "design.json"
patience = 4

# The lanes' timing views from the lane's sign-off extraction
# CI's early check, which runs before any routing, gives the layout's views instead.
[vars]
lane_views = "build/lane/signoff_views"

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

# The hardened lane, placed four times
[[macro]]
name = "chk_lane"
lef = "build/top/views/chk_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "$lane_views/chk_lane_SS.lib", typical = "$lane_views/chk_lane_TT.lib", fast = "$lane_views/chk_lane_FF.lib" }

# The third random seed
# The design's bench list holds twelve runs, so this run counts for coverage and mutants only.
[[extra_bench]]
top = "chk_tb"
files = ["tb/chk_tb_pkg.sv", "tb/chk_tb.sv"]
timescale = "1ns/1ps"
defines = ["CHK_EXPECTED_REVISION=7"]
plusargs = ["+test=random", "+seed=3"]

# The identity register, read through the ring in and out of both resets
# This run, too, stands outside the design's list of twelve and counts for coverage and mutants only.
[[extra_bench]]
top = "chk_tb"
files = ["tb/chk_tb_pkg.sv", "tb/chk_tb.sv"]
timescale = "1ns/1ps"
defines = ["CHK_EXPECTED_REVISION=7"]
plusargs = ["+test=identity"]

# Resets on a gear write's access cycle, and register writes under traffic
# Both stand outside the design's list of twelve, whose runs together keep under the bench's
# 40 s, and count for coverage and mutants only.
[[extra_bench]]
top = "chk_tb"
files = ["tb/chk_tb_pkg.sv", "tb/chk_tb.sv"]
timescale = "1ns/1ps"
defines = ["CHK_EXPECTED_REVISION=7"]
plusargs = ["+test=gear_reset"]

[[extra_bench]]
top = "chk_tb"
files = ["tb/chk_tb_pkg.sv", "tb/chk_tb.sv"]
timescale = "1ns/1ps"
defines = ["CHK_EXPECTED_REVISION=7"]
plusargs = ["+test=register_switch"]

# Sizes below the floor are refused, after which the streams keep the latency bound and the rate
[[extra_bench]]
top = "chk_tb"
files = ["tb/chk_tb_pkg.sv", "tb/chk_tb.sv"]
timescale = "1ns/1ps"
defines = ["CHK_EXPECTED_REVISION=7"]
plusargs = ["+test=small_sizes"]

# The clock gate tests: the FIFO filled to full and drained in every lane, BIST over all 36
# memories, and resets in mid-fill (tests/gates, also in make sim-gates)
[[extra_bench]]
top = "chk_gates_tb"
files = ["tb/chk_tb_pkg.sv", "tests/gates/chk_gates_tb.sv"]
timescale = "1ns/1ps"
defines = ["CHK_EXPECTED_REVISION=7"]
plusargs = ["+test=fill"]

[[extra_bench]]
top = "chk_gates_tb"
files = ["tb/chk_tb_pkg.sv", "tests/gates/chk_gates_tb.sv"]
timescale = "1ns/1ps"
defines = ["CHK_EXPECTED_REVISION=7"]
plusargs = ["+test=bist"]

[[extra_bench]]
top = "chk_gates_tb"
files = ["tb/chk_tb_pkg.sv", "tests/gates/chk_gates_tb.sv"]
timescale = "1ns/1ps"
defines = ["CHK_EXPECTED_REVISION=7"]
plusargs = ["+test=resets"]

# Ring accesses in flight across a minimum-length core reset (tests/ring_reset, also in make
# sim-ring-reset): GEAR_STAGE writes to the last lane and by broadcast, and a counter read at the
# top's station, each swept over the reset's fall around the request's take. The broadcast's
# sweep is cut short to keep the runs that mutants repeat within about 20 s together.
[[extra_bench]]
top = "chk_ring_reset_tb"
files = ["tb/chk_tb_pkg.sv", "tests/ring_reset/chk_ring_reset_tb.sv"]
timescale = "1ns/1ps"
defines = ["CHK_EXPECTED_REVISION=7"]
plusargs = [
    "+test=inflight +seed=1 +station=lane3 +access=stage_write",
    "+test=inflight +seed=1 +station=broadcast +access=stage_write +from_ns=-47 +to_ns=20 +late_cases=4",
    "+test=inflight +seed=1 +station=top +access=counter_read",
]
