# Subsystem top: sign-off configuration of the implementation
include = "signoff/chk_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/chk_top_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/chk_top_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chk_top_shift.sdc"]

# Memories inside the lanes, with behavioural models that keep the LEF's pins
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# The hardened lane, placed four times
[[macro]]
name = "chk_lane"
lef = "build/top/views/chk_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/top/views/chk_lane_SS.lib", typical = "build/top/views/chk_lane_TT.lib", fast = "build/top/views/chk_lane_FF.lib" }

# Scan ports are static outside shift; the budget keeps them timed
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan is added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flows swap the flops for scan flops and stitch the chains"

# Crossings between clk and ring_clk, all in the top's ring station
[[crossing]]
scheme = "synchroniser"
from = ["u_station.request", "u_station.acknowledge", "u_core_reset.u_sync.stage2"]
reason = "the station's request and acknowledge levels and the core domain's reset state each cross through a chk_sync pair"

[[crossing]]
scheme = "qualified"
from = ["u_station.frame_addr", "u_station.frame_write", "u_station.frame_data"]
reason = "the frame is held on the ring side while its request is up, and the core side acts on it only at core_req, which follows u_station.u_request_sync, or one clk edge later at u_regs.access, which loads u_regs.core_error"

[[crossing]]
scheme = "qualified"
from = ["u_station.rdata_hold", "u_station.error_hold"]
reason = "the result is held on the core side while the acknowledge is up, and the ring side takes it only once u_station.u_acknowledge_sync shows the acknowledge"

# Raw resets
# With test_mode at 0 the kept bypass cell of each chk_reset_sync (u_bypass.u_cell) passes only
# the synchronised reset, so the raw reset reaches nothing but its synchroniser.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.stage1"]
reason = "rst_n is asserted asynchronously and released through the two-flop synchroniser of u_core_reset"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.u_sync.stage1"]
reason = "ring_rst_n is asserted asynchronously and released through the two-flop synchroniser of u_ring_reset"

# Power over the sustained workload, without the gear table loading before it
[power]
workload = "test=workload +ring_period_ns=10"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# The VDD and VSS bumps on the M9 straps, 50 um apart on each rail, as flow/top_pdn.tcl
# writes them to build/top/power_sources.toml
sources.VDD = [["M9", 10.276, 9.670], ["M9", 10.276, 59.670], ["M9", 10.276, 109.670], ["M9", 60.276, 9.670], ["M9", 60.276, 59.670], ["M9", 60.276, 109.670], ["M9", 110.276, 9.670], ["M9", 110.276, 59.670], ["M9", 110.276, 109.670], ["M9", 160.276, 9.670], ["M9", 160.276, 59.670], ["M9", 160.276, 109.670], ["M9", 210.276, 9.670], ["M9", 210.276, 59.670], ["M9", 210.276, 109.670], ["M9", 260.276, 9.670], ["M9", 260.276, 59.670], ["M9", 260.276, 109.670], ["M9", 310.276, 9.670], ["M9", 310.276, 59.670], ["M9", 310.276, 109.670], ["M9", 360.276, 9.670], ["M9", 360.276, 59.670], ["M9", 360.276, 109.670], ["M9", 410.276, 9.670], ["M9", 410.276, 59.670], ["M9", 410.276, 109.670]]
sources.VSS = [["M9", 35.276, 9.670], ["M9", 35.276, 59.670], ["M9", 35.276, 109.670], ["M9", 85.276, 9.670], ["M9", 85.276, 59.670], ["M9", 85.276, 109.670], ["M9", 135.276, 9.670], ["M9", 135.276, 59.670], ["M9", 135.276, 109.670], ["M9", 185.276, 9.670], ["M9", 185.276, 59.670], ["M9", 185.276, 109.670], ["M9", 235.276, 9.670], ["M9", 235.276, 59.670], ["M9", 235.276, 109.670], ["M9", 285.276, 9.670], ["M9", 285.276, 59.670], ["M9", 285.276, 109.670], ["M9", 335.276, 9.670], ["M9", 335.276, 59.670], ["M9", 335.276, 109.670], ["M9", 385.276, 9.670], ["M9", 385.276, 59.670], ["M9", 385.276, 109.670]]

# The third random seed
# The design's bench list holds twelve runs, so this run counts for coverage and mutants only.
[[extra_bench]]
top = "chk_tb"
files = ["tb/chk_tb_pkg.sv", "tb/chk_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=random", "+seed=3"]
