# Top final views

source flow/top_settings.tcl
source flow/lane_procs.tcl
source flow/top_procs.tcl
set_thread_count $threads

# Read the routed top at both corners
read_top_corners
read_db $build_dir/7_eco.odb
read_built_constraints
time_reset_hold
source $platform/setRC.tcl
set_upper_layer_rc

# Write the layout and the netlist before extraction, which drops the router's patches
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -remove_cells $physical_only_masters $build_dir/final_logic.v
puts "final: $build_dir/final.def, final.v and final_logic.v"

# Extract and time both corners
extract_wires $build_dir/final.spef
check_top_setup

# Check the clock gates against the pins that they drove before the tree
set file [open $build_dir/clock_sources.txt]
check_clock_gates [read $file]
close $file

# Report
check_spare_cells final
report_clock_tree final
report_gated_clocks final
report_lane_clocks final
report_stage final
report_worst_paths final 10
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_electrical.txt
puts "final: limits in $build_dir/final_electrical.txt"
