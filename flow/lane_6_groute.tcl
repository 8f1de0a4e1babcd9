# Lane global route

source flow/lane_settings.tcl
source flow/lane_procs.tcl
set_thread_count $threads

# Read the clock tree at both corners
read_kit_corners
read_db $build_dir/5_cts.odb
source_layout_hooks
set_dont_use $dont_use
read_built_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_rc_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route on the gcell grid
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
clear_route_markers
global_route -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $build_dir/6_groute_congestion.rpt
estimate_parasitics -global_routing
report_route_overflow 6_groute_before_repair
report_stage 6_groute_before_repair

# Repair on the routed estimates and route the changes again
global_route -start_incremental
clear_rail_ends $macro_halo $strong_driver_pattern
detailed_placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement
clear_route_markers
global_route -end_incremental -congestion_report_file $build_dir/6_groute_congestion.rpt

# Check and report
estimate_parasitics -global_routing
report_route_overflow 6_groute
check_scan_enable
check_macros
check_supplies
check_constraints
report_clock_tree 6_groute
check_spare_cells 6_groute
report_stage 6_groute
save_stage 6_groute
