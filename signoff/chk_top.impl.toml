# Subsystem top: modes, memories, port budgets, crossings and power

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
# The VDD and VSS bumps, 50 um apart on each rail, each fed at the nine points where the
# bars of its 16 um M9 pad cross the pad's straps, as flow/top_pdn.tcl writes them to
# build/top/power_sources.toml
sources.VDD = [["M9", 14.660, 10.850], ["M9", 20.910, 10.850], ["M9", 27.160, 10.850], ["M9", 14.660, 17.850], ["M9", 20.910, 17.850], ["M9", 27.160, 17.850], ["M9", 14.660, 24.850], ["M9", 20.910, 24.850], ["M9", 27.160, 24.850], ["M9", 64.660, 10.850], ["M9", 70.910, 10.850], ["M9", 77.160, 10.850], ["M9", 64.660, 17.850], ["M9", 70.910, 17.850], ["M9", 77.160, 17.850], ["M9", 64.660, 24.850], ["M9", 70.910, 24.850], ["M9", 77.160, 24.850], ["M9", 114.660, 10.850], ["M9", 120.910, 10.850], ["M9", 127.160, 10.850], ["M9", 114.660, 17.850], ["M9", 120.910, 17.850], ["M9", 127.160, 17.850], ["M9", 114.660, 24.850], ["M9", 120.910, 24.850], ["M9", 127.160, 24.850], ["M9", 164.660, 10.850], ["M9", 170.910, 10.850], ["M9", 177.160, 10.850], ["M9", 164.660, 17.850], ["M9", 170.910, 17.850], ["M9", 177.160, 17.850], ["M9", 164.660, 24.850], ["M9", 170.910, 24.850], ["M9", 177.160, 24.850], ["M9", 214.660, 10.850], ["M9", 220.910, 10.850], ["M9", 227.160, 10.850], ["M9", 214.660, 17.850], ["M9", 220.910, 17.850], ["M9", 227.160, 17.850], ["M9", 214.660, 24.850], ["M9", 220.910, 24.850], ["M9", 227.160, 24.850], ["M9", 264.660, 10.850], ["M9", 270.910, 10.850], ["M9", 277.160, 10.850], ["M9", 264.660, 17.850], ["M9", 270.910, 17.850], ["M9", 277.160, 17.850], ["M9", 264.660, 24.850], ["M9", 270.910, 24.850], ["M9", 277.160, 24.850], ["M9", 314.660, 10.850], ["M9", 320.910, 10.850], ["M9", 327.160, 10.850], ["M9", 314.660, 17.850], ["M9", 320.910, 17.850], ["M9", 327.160, 17.850], ["M9", 314.660, 24.850], ["M9", 320.910, 24.850], ["M9", 327.160, 24.850], ["M9", 364.660, 10.850], ["M9", 370.910, 10.850], ["M9", 377.160, 10.850], ["M9", 364.660, 17.850], ["M9", 370.910, 17.850], ["M9", 377.160, 17.850], ["M9", 364.660, 24.850], ["M9", 370.910, 24.850], ["M9", 377.160, 24.850], ["M9", 414.660, 10.850], ["M9", 420.910, 10.850], ["M9", 427.160, 10.850], ["M9", 414.660, 17.850], ["M9", 420.910, 17.850], ["M9", 427.160, 17.850], ["M9", 414.660, 24.850], ["M9", 420.910, 24.850], ["M9", 427.160, 24.850], ["M9", 14.660, 60.850], ["M9", 20.910, 60.850], ["M9", 27.160, 60.850], ["M9", 14.660, 67.850], ["M9", 20.910, 67.850], ["M9", 27.160, 67.850], ["M9", 14.660, 74.850], ["M9", 20.910, 74.850], ["M9", 27.160, 74.850], ["M9", 64.660, 60.850], ["M9", 70.910, 60.850], ["M9", 77.160, 60.850], ["M9", 64.660, 67.850], ["M9", 70.910, 67.850], ["M9", 77.160, 67.850], ["M9", 64.660, 74.850], ["M9", 70.910, 74.850], ["M9", 77.160, 74.850], ["M9", 114.660, 60.850], ["M9", 120.910, 60.850], ["M9", 127.160, 60.850], ["M9", 114.660, 67.850], ["M9", 120.910, 67.850], ["M9", 127.160, 67.850], ["M9", 114.660, 74.850], ["M9", 120.910, 74.850], ["M9", 127.160, 74.850], ["M9", 164.660, 60.850], ["M9", 170.910, 60.850], ["M9", 177.160, 60.850], ["M9", 164.660, 67.850], ["M9", 170.910, 67.850], ["M9", 177.160, 67.850], ["M9", 164.660, 74.850], ["M9", 170.910, 74.850], ["M9", 177.160, 74.850], ["M9", 214.660, 60.850], ["M9", 220.910, 60.850], ["M9", 227.160, 60.850], ["M9", 214.660, 67.850], ["M9", 220.910, 67.850], ["M9", 227.160, 67.850], ["M9", 214.660, 74.850], ["M9", 220.910, 74.850], ["M9", 227.160, 74.850], ["M9", 264.660, 60.850], ["M9", 270.910, 60.850], ["M9", 277.160, 60.850], ["M9", 264.660, 67.850], ["M9", 270.910, 67.850], ["M9", 277.160, 67.850], ["M9", 264.660, 74.850], ["M9", 270.910, 74.850], ["M9", 277.160, 74.850], ["M9", 314.660, 60.850], ["M9", 320.910, 60.850], ["M9", 327.160, 60.850], ["M9", 314.660, 67.850], ["M9", 320.910, 67.850], ["M9", 327.160, 67.850], ["M9", 314.660, 74.850], ["M9", 320.910, 74.850], ["M9", 327.160, 74.850], ["M9", 364.660, 60.850], ["M9", 370.910, 60.850], ["M9", 377.160, 60.850], ["M9", 364.660, 67.850], ["M9", 370.910, 67.850], ["M9", 377.160, 67.850], ["M9", 364.660, 74.850], ["M9", 370.910, 74.850], ["M9", 377.160, 74.850], ["M9", 414.660, 60.850], ["M9", 420.910, 60.850], ["M9", 427.160, 60.850], ["M9", 414.660, 67.850], ["M9", 420.910, 67.850], ["M9", 427.160, 67.850], ["M9", 414.660, 74.850], ["M9", 420.910, 74.850], ["M9", 427.160, 74.850]]
sources.VSS = [["M9", 11.535, 35.850], ["M9", 17.785, 35.850], ["M9", 24.035, 35.850], ["M9", 11.535, 42.850], ["M9", 17.785, 42.850], ["M9", 24.035, 42.850], ["M9", 11.535, 49.850], ["M9", 17.785, 49.850], ["M9", 24.035, 49.850], ["M9", 61.535, 35.850], ["M9", 67.785, 35.850], ["M9", 74.035, 35.850], ["M9", 61.535, 42.850], ["M9", 67.785, 42.850], ["M9", 74.035, 42.850], ["M9", 61.535, 49.850], ["M9", 67.785, 49.850], ["M9", 74.035, 49.850], ["M9", 111.535, 35.850], ["M9", 117.785, 35.850], ["M9", 124.035, 35.850], ["M9", 111.535, 42.850], ["M9", 117.785, 42.850], ["M9", 124.035, 42.850], ["M9", 111.535, 49.850], ["M9", 117.785, 49.850], ["M9", 124.035, 49.850], ["M9", 161.535, 35.850], ["M9", 167.785, 35.850], ["M9", 174.035, 35.850], ["M9", 161.535, 42.850], ["M9", 167.785, 42.850], ["M9", 174.035, 42.850], ["M9", 161.535, 49.850], ["M9", 167.785, 49.850], ["M9", 174.035, 49.850], ["M9", 211.535, 35.850], ["M9", 217.785, 35.850], ["M9", 224.035, 35.850], ["M9", 211.535, 42.850], ["M9", 217.785, 42.850], ["M9", 224.035, 42.850], ["M9", 211.535, 49.850], ["M9", 217.785, 49.850], ["M9", 224.035, 49.850], ["M9", 261.535, 35.850], ["M9", 267.785, 35.850], ["M9", 274.035, 35.850], ["M9", 261.535, 42.850], ["M9", 267.785, 42.850], ["M9", 274.035, 42.850], ["M9", 261.535, 49.850], ["M9", 267.785, 49.850], ["M9", 274.035, 49.850], ["M9", 311.535, 35.850], ["M9", 317.785, 35.850], ["M9", 324.035, 35.850], ["M9", 311.535, 42.850], ["M9", 317.785, 42.850], ["M9", 324.035, 42.850], ["M9", 311.535, 49.850], ["M9", 317.785, 49.850], ["M9", 324.035, 49.850], ["M9", 361.535, 35.850], ["M9", 367.785, 35.850], ["M9", 374.035, 35.850], ["M9", 361.535, 42.850], ["M9", 367.785, 42.850], ["M9", 374.035, 42.850], ["M9", 361.535, 49.850], ["M9", 367.785, 49.850], ["M9", 374.035, 49.850], ["M9", 411.535, 35.850], ["M9", 417.785, 35.850], ["M9", 424.035, 35.850], ["M9", 411.535, 42.850], ["M9", 417.785, 42.850], ["M9", 424.035, 42.850], ["M9", 411.535, 49.850], ["M9", 417.785, 49.850], ["M9", 424.035, 49.850], ["M9", 11.535, 85.850], ["M9", 17.785, 85.850], ["M9", 24.035, 85.850], ["M9", 11.535, 92.850], ["M9", 17.785, 92.850], ["M9", 24.035, 92.850], ["M9", 11.535, 99.850], ["M9", 17.785, 99.850], ["M9", 24.035, 99.850], ["M9", 61.535, 85.850], ["M9", 67.785, 85.850], ["M9", 74.035, 85.850], ["M9", 61.535, 92.850], ["M9", 67.785, 92.850], ["M9", 74.035, 92.850], ["M9", 61.535, 99.850], ["M9", 67.785, 99.850], ["M9", 74.035, 99.850], ["M9", 111.535, 85.850], ["M9", 117.785, 85.850], ["M9", 124.035, 85.850], ["M9", 111.535, 92.850], ["M9", 117.785, 92.850], ["M9", 124.035, 92.850], ["M9", 111.535, 99.850], ["M9", 117.785, 99.850], ["M9", 124.035, 99.850], ["M9", 161.535, 85.850], ["M9", 167.785, 85.850], ["M9", 174.035, 85.850], ["M9", 161.535, 92.850], ["M9", 167.785, 92.850], ["M9", 174.035, 92.850], ["M9", 161.535, 99.850], ["M9", 167.785, 99.850], ["M9", 174.035, 99.850], ["M9", 211.535, 85.850], ["M9", 217.785, 85.850], ["M9", 224.035, 85.850], ["M9", 211.535, 92.850], ["M9", 217.785, 92.850], ["M9", 224.035, 92.850], ["M9", 211.535, 99.850], ["M9", 217.785, 99.850], ["M9", 224.035, 99.850], ["M9", 261.535, 85.850], ["M9", 267.785, 85.850], ["M9", 274.035, 85.850], ["M9", 261.535, 92.850], ["M9", 267.785, 92.850], ["M9", 274.035, 92.850], ["M9", 261.535, 99.850], ["M9", 267.785, 99.850], ["M9", 274.035, 99.850], ["M9", 311.535, 85.850], ["M9", 317.785, 85.850], ["M9", 324.035, 85.850], ["M9", 311.535, 92.850], ["M9", 317.785, 92.850], ["M9", 324.035, 92.850], ["M9", 311.535, 99.850], ["M9", 317.785, 99.850], ["M9", 324.035, 99.850], ["M9", 361.535, 85.850], ["M9", 367.785, 85.850], ["M9", 374.035, 85.850], ["M9", 361.535, 92.850], ["M9", 367.785, 92.850], ["M9", 374.035, 92.850], ["M9", 361.535, 99.850], ["M9", 367.785, 99.850], ["M9", 374.035, 99.850], ["M9", 411.535, 85.850], ["M9", 417.785, 85.850], ["M9", 424.035, 85.850], ["M9", 411.535, 92.850], ["M9", 417.785, 92.850], ["M9", 424.035, 92.850], ["M9", 411.535, 99.850], ["M9", 417.785, 99.850], ["M9", 424.035, 99.850]]
