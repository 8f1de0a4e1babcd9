# Newtown-CHK subsystem top (chk_top): limits from the specification.
kind = "block"
kit = "asap7"

# planned size 10,000 cells of the top's own; the ceiling is twice that
cells = 20000

# the 2.5% static drop per rail is shared: 2.0% in the top, 0.5% inside a lane
[limits]
ir_drop_pct = 2.0

# top signals up to M7, supplies up to M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1.125 GHz in the functional and memory BIST modes
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# scan shift at 200 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# register ring clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# ingress streams from the host DMA, north edge
[[timing.port]]
name = "s*_axis_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# merged descriptor stream to the fingerprint cluster, south edge
[[timing.port]]
name = "m_axis_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# register ring, west edge
[[timing.port]]
name = "ring_req_*"
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ring_rsp_*"
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# every timed port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# clocks, resets and every other port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# 8 bytes a cycle on each of the four streams (36 GB/s at 1.125 GHz)
[[goal]]
figure = "bench_bytes_per_cycle"
min = 32.0

# a beat reaches its cut on m_axis within 16 cycles without backpressure
[[goal]]
figure = "bench_max_cut_latency_cycles"
max = 16

# March C- over all 36 macros within 4,000 cycles
[[goal]]
figure = "bench_max_bist_cycles"
max = 4000

# 4:1 strip of two lanes at 53% starting utilization, a channel and the spine
[[goal]]
figure = "die_area_um2"
max = 51000
