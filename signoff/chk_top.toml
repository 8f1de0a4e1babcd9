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

# Power over the sustained workload, without the gear table loading before it
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
