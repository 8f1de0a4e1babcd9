# Top global route

source flow/top_settings.tcl
source flow/lane_procs.tcl
source flow/top_procs.tcl
set_thread_count $threads

# Read the clock tree at both corners
read_top_corners
read_db $build_dir/5_cts.odb
source_layout_hooks
set_dont_use $dont_use
read_built_constraints
time_reset_hold
source $platform/setRC.tcl
set_upper_layer_rc
set_wire_rc -clock -layer $clock_rc_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route on the gcell grid
# The lanes' obstructions leave only M7 over them.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
clear_route_markers
global_route -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $build_dir/6_groute_before_repair_congestion.rpt
# Check the gcells that the port placement keeps to
set gcell_xs [[[ord::get_db_block] getGCellGrid] getGridX]
if {[lindex $gcell_xs 0] != 0 || [lindex $gcell_xs 1] - [lindex $gcell_xs 0] != round($router_gcell * [[ord::get_db_tech] getDbUnitsPerMicron])} {
    stage_fail "the router's gcells start at [lindex $gcell_xs 0] with a step of [expr {[lindex $gcell_xs 1] - [lindex $gcell_xs 0]}], not $router_gcell um, which the ports keep to"
}
report_route_overflow 6_groute_before_repair

estimate_parasitics -global_routing
report_stage 6_groute_before_repair
check_electrical 6_groute_before_repair 0

# Repair on the routed estimates and route the changes again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $groute_setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement
clear_route_markers
global_route -end_incremental -congestion_report_file $build_dir/6_groute_congestion.rpt

# Check and report
estimate_parasitics -global_routing
report_route_overflow 6_groute
check_top_scan_enable
check_macros
check_supplies
check_top_setup
check_electrical 6_groute
report_clock_tree 6_groute
check_spare_cells 6_groute
report_lane_clocks 6_groute
report_stage 6_groute
report_worst_paths 6_groute 10
save_stage 6_groute
