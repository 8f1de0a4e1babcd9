# Lane detailed route

source flow/lane_settings.tcl
source flow/lane_procs.tcl
set_thread_count $threads

# Read the global route at both corners
read_kit_corners
read_db $build_dir/6_groute.odb
source_layout_hooks
set_dont_use $dont_use
read_built_constraints
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route on the tracks
detailed_route -output_drc $build_dir/7_route_drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1

# Repair on extracted wires and route the changed nets again
extract_wires $build_dir/7_route_before_repair.spef
report_stage 7_route_before_repair
set before [net_signatures]
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
destroy_changed_wires $before
global_route -end_incremental
detailed_route -output_drc $build_dir/7_route_drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1

# Fill the rows
# Decap cells are left out, because among routed wires they can break M1 spacing.
filler_placement $filler_masters
global_connect
check_placement

# Check the route
file delete $build_dir/7_route_drc.rpt
drt::check_drc -output_file $build_dir/7_route_drc.rpt
check_route_violations $build_dir/7_route_drc.rpt
set antenna_violations [check_antennas -report_file $build_dir/7_route_antenna.rpt]
if {$antenna_violations} { stage_fail "$antenna_violations antenna violations, see $build_dir/7_route_antenna.rpt" }
puts "route: no antenna violations"

# Check and save before extraction, which drops the router's patches
check_macros
check_supplies
check_constraints
check_spare_cells 7_route
save_stage 7_route

# Report on extracted wires
extract_wires $build_dir/7_route.spef
report_clock_tree 7_route
report_stage 7_route
