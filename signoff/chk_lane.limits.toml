# Newtown-CHK lane partition (chk_lane): limits from the specification.
# Port budgets of the lane are the implementation's and stand in its own configuration.
kind = "block"
kit = "asap7"

# planned size 25,000 cells; the ceiling is twice that
cells = 50000

# the 2.5% static drop per rail is shared: 0.5% inside a lane, 2.0% in the top
[limits]
ir_drop_pct = 0.5

# lanes use M1 to M6 for signals and supplies
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Macro power for the drop: each memory counts at least the specification's full-rate figure,
# 2.0 mW per fakeram_256x64 and 1.5 mW per fakeregfile_128x64. With free-running clocks the
# memories' own views give more at the workload (about 3.0 and 6.1 mW from clock energy alone);
# a memory whose clock is gated may read less there, and the implementation's configuration then
# adds the specification's figure to it (power.macro_mw), which the power figure also carries.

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

# outline at 53% starting utilization, rounded to whole rows and sites
[[goal]]
figure = "die_area_um2"
max = 10800
