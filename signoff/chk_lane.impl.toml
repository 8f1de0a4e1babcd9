# Lane partition: modes, memories, port budgets and crossings

# Modes
[[mode]]
name = "func"
sdc = ["constraints/chk_lane_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/chk_lane_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chk_lane_shift.sdc"]

# Memories, with behavioural models that keep the LEF's pins
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Port budgets of the lane, one set for all four copies
# Inputs are registered at the lane's edge and outputs come from registers, so 0.70 ns of the
# 0.889 ns period is left to the top's spine on each side.
[[timing.port]]
name = "in_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "desc_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "bist_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func", "bist"]
input_ns = [0.0, 0.70]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# The ring runs at 10 ns and is registered at each station
[[timing.port]]
name = "ring_*"
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan ports are static outside shift; the budget keeps them timed
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan is added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains"

# Power over the sustained workload at the ring's own period, without the gear table loading
[power]
workload = "test=workload +ring_period_ns=10"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# The FIFO's clocks are gated, so the full-rate figure of the specification is added to it.
macro_mw.fakeregfile_128x64 = 1.5

# Crossings between clk and ring_clk, all inside the ring station
[[crossing]]
scheme = "synchroniser"
from = ["u_station.acknowledge", "u_station.request"]
reason = "the four-phase handshake's request and acknowledge levels, each through a two-flop chk_sync"

[[crossing]]
scheme = "reset"
from = ["core_reset_n"]
reason = "the core domain's reset state, synchronised into ring_clk so that the station answers with an error while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_station.error_hold", "u_station.rdata_hold"]
reason = "read data and error are held from the acknowledge until the request falls, and the ring side loads them only after its synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_station.frame_addr", "u_station.frame_data", "u_station.frame_write"]
reason = "address and write data are held while the request is high, and the core side uses them only after its synchronised request"
