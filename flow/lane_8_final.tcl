# Lane final layout

source flow/lane_settings.tcl
source flow/lane_procs.tcl
set_thread_count $threads

# Read the routed lane at both corners
read_kit_corners
read_db $build_dir/7_eco.odb
read_built_constraints
source $platform/setRC.tcl

# Write the layout and the netlist before extraction, which drops the router's patches
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -remove_cells $physical_only_masters $build_dir/final_logic.v
puts "final: $build_dir/final.def, final.v and final_logic.v"

# Extract and time both corners
extract_wires $build_dir/final.spef
check_constraints

# Check the clock gates against the pins that they drove before the tree
set file [open $build_dir/clock_sources.txt]
check_clock_gates [read $file]
close $file

# Report
check_spare_cells final
report_clock_tree final
report_gated_clocks final
report_fifo_read final
report_stage final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_electrical.txt
puts "final: limits in $build_dir/final_electrical.txt"
