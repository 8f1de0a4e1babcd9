# Subsystem top, release 1.4: sign-off configuration of the metal-only change
include = ["signoff/chk_top.limits.toml", "signoff/chk_top.impl.toml"]
design = "designs/chk_top_1_4.json"
patience = 4

# The patched RTL's synthesis is the equivalence reference of the changed netlist
[files]
synth = "build/eco/top/synth/synth.v"
def = "build/eco/top/final.def"
gds = "build/eco/top/final.gds"

# The changed lane, placed four times
[[macro]]
name = "chk_lane"
lef = "build/eco/top/views/chk_lane.lef"
gds = "build/eco/lane/final.gds"
lib = { slow = "build/eco/top/views/chk_lane_SS.lib", typical = "build/eco/top/views/chk_lane_TT.lib", fast = "build/eco/top/views/chk_lane_FF.lib" }

# Only metal may change from release 1.3's final top
# The moved REVISION wires take new V1 landings on the tie cells' pins, so M1 is the first
# metal that changes and every layer below it belongs to the cells, which base_layers compares.
[frozen]
start = "build/top/final.def"
keep = ["base_layers", "pins", "outline"]
layers = []
reason = "a metal-only change on release 1.3's top: every cell keeps its master and place, fill included, and the strip keeps its pins and outline"

# The third random seed
# The design's bench list holds twelve runs, so this run counts for coverage and mutants only.
[[extra_bench]]
top = "chk_tb"
files = ["build/eco/src/tb/chk_tb_pkg.sv", "build/eco/src/tb/chk_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=random", "+seed=3"]

# The identity register, read through the ring in and out of both resets
# This run, too, stands outside the design's list of twelve and counts for coverage and mutants only.
[[extra_bench]]
top = "chk_tb"
files = ["build/eco/src/tb/chk_tb_pkg.sv", "build/eco/src/tb/chk_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=identity"]

# Resets on a gear write's access cycle, and register writes under traffic
# Both stand outside the design's list of twelve, whose runs together keep under the bench's
# 40 s, and count for coverage and mutants only.
[[extra_bench]]
top = "chk_tb"
files = ["build/eco/src/tb/chk_tb_pkg.sv", "build/eco/src/tb/chk_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=gear_reset"]

[[extra_bench]]
top = "chk_tb"
files = ["build/eco/src/tb/chk_tb_pkg.sv", "build/eco/src/tb/chk_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=register_switch"]

# The change's reason: MIN_SIZE and MAX_SIZE of 9, 32 and 55 must be refused, after which the
# streams keep the latency bound and the rate
[[extra_bench]]
top = "chk_tb"
files = ["build/eco/src/tb/chk_tb_pkg.sv", "build/eco/src/tb/chk_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=small_sizes"]
