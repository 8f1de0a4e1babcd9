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
