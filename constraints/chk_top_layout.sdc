# chk_top, layout
# Times in ps.

# Start from the functional mode
source [file join [file dirname [info script]] chk_top_func.sdc]

# Free the test controls
# Placement and repair then see the reset bypass and BIST paths, buffer scan_en as a tree
# and give the shift paths their hold repair. The sign-off modes hold these ports by case analysis.
set test_controls [get_ports {test_mode mbist_mode scan_en}]
unset_case_analysis $test_controls
set_input_delay {*}[at_mean_arrival clk] -max 0 $test_controls
set_input_delay {*}[at_mean_arrival clk] -min 0 $test_controls

# Reset bypass
# With test_mode free the resets also reach every register through their bypass, a path that
# only the shift mode times: 5 ns less its 2 ns input budget and the setup uncertainty. The
# first synchronizer stages keep the functional bound of one core period.
set bypass_budget [expr {5000 - 2000 - 27}]
set_max_delay $bypass_budget -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_core_reset.u_sync.stage1*/D}]
set_max_delay 889 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins {u_ring_reset.u_sync.stage1*/D}]
