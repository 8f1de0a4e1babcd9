# Top clock tree

source flow/top_settings.tcl
source flow/lane_procs.tcl
source flow/top_procs.tcl
set_thread_count $threads

# Read the detailed placement at both corners
read_top_corners
read_db $build_dir/4_detail.odb
source_layout_hooks
set_dont_use $dont_use
read_constraints $layout_sdc
time_reset_hold
source $platform/setRC.tcl
set_upper_layer_rc
set_wire_rc -clock -layer $clock_rc_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# Note the clock source of every register pin, for this stage and the final one
set clock_sources [clock_sinks]
set file [open $build_dir/clock_sources.txt w]
puts $file $clock_sources
close $file

# Build the trees of clk and ring_clk
set_max_transition -clock_path $clock_max_slew [all_clocks]
keep_spare_flops 0
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
keep_spare_flops 1
global_connect
detailed_placement
check_placement
report_clock_root clk
report_clock_root ring_clk

# Time the tree and move the port budgets to the mean arrival
read_built_constraints
time_reset_hold
estimate_parasitics -placement
report_clock_tree 5_cts_tree
report_lane_clocks 5_cts_tree

# Repair setup at the slow corner and hold at the fast one
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement

# Check and report
estimate_parasitics -placement
check_clock_gates $clock_sources
check_top_scan_enable
check_macros
check_supplies
check_top_setup
check_electrical 5_cts
report_clock_tree 5_cts
report_gated_clocks 5_cts
check_spare_cells 5_cts
report_lane_clocks 5_cts
report_stage 5_cts
report_worst_paths 5_cts 10
save_stage 5_cts
