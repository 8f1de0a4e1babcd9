# Top ECO on the routed database

source flow/top_settings.tcl
source flow/lane_procs.tcl
source flow/top_procs.tcl
set_thread_count $threads

# Read the routed top and its extraction at both corners
read_top_corners
read_db $build_dir/7_route.odb
source_layout_hooks
set_dont_use $dont_use
read_built_constraints
time_reset_hold
source $platform/setRC.tcl
set_upper_layer_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $build_dir/7_route.spef
report_stage 7_eco_before

# Repair what the route left: slew, capacitance and fanout first, then setup and hold
# The repair sees the extracted wires, so it sizes cells for the loads they really drive.
remove_fillers
set before [net_signatures]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
repair_timing -setup -setup_margin $eco_setup_margin
detailed_placement
check_placement

# Route the changed nets again
destroy_changed_wires $before
global_route -end_incremental
detailed_route -output_drc $build_dir/7_eco_drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1

# Fill the rows
filler_placement $filler_masters
global_connect
check_placement

# Check the route
file delete $build_dir/7_eco_drc.rpt
drt::check_drc -output_file $build_dir/7_eco_drc.rpt
check_route_violations $build_dir/7_eco_drc.rpt
set antenna_violations [check_antennas -report_file $build_dir/7_eco_antenna.rpt]
if {$antenna_violations} { stage_fail "$antenna_violations antenna violations, see $build_dir/7_eco_antenna.rpt" }
puts "eco: no routing or antenna violations"

# Check and save before extraction, which drops the router's patches
check_macros
check_supplies
check_top_setup
check_spare_cells 7_eco
save_stage 7_eco

# Report on extracted wires
extract_wires $build_dir/7_eco.spef
report_lane_clocks 7_eco
report_stage 7_eco
report_worst_paths 7_eco 10
check_electrical 7_eco
