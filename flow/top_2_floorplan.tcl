# Top floorplan

source flow/top_settings.tcl
source flow/lane_procs.tcl
source flow/top_procs.tcl
set_thread_count $threads

# Read the netlist and constraints
read_kit
read_verilog $build_dir/synth.v
link_design $design
set_dont_use $dont_use
read_constraints $layout_sdc
source $platform/setRC.tcl
set_upper_layer_rc

# Make the outline and rows
# The strip is two lanes and the channel wide, two lanes and the spine high. The core is the
# whole strip, since place_macro keeps a lane inside the core.
set lane_cell [[ord::get_db] findMaster $lane_master]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lane_width [expr {[$lane_cell getWidth] / double($dbu)}]
set lane_height [expr {[$lane_cell getHeight] / double($dbu)}]
set die_width [expr {2 * $lane_width + $channel_width}]
set die_height [expr {2 * $lane_height + $spine_rows * $row_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
puts [format "floorplan: strip %.3f x %.3f um, lanes %.3f x %.3f um, spine %.2f um" \
    $die_width $die_height $lane_width $lane_height [expr {$spine_rows * $row_height}]]

# Make the routing tracks
# M1 to M6 as in the lane, so that its pins stay on the top's tracks.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch $row_height
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.08 -y_offset 0.116 -y_pitch 0.08
make_tracks M9 -x_offset 0.116 -x_pitch 0.08 -y_offset 0.116 -y_pitch 0.08

# Place the lanes
source flow/top_lanes.tcl

# Cut the rows around the lanes and place taps
# Row pieces under 14 um, those in the channels, are dropped: they would get no tap.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $lane_halo -halo_width_y $lane_halo -row_min_width $tap_row_min_width

# Swap in the scan flops
source flow/scan_swap.tcl

# Build the power grid
source flow/top_pdn.tcl

# Place the ports
source flow/top_pins.tcl

# Check the floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers
check_macros
check_supplies
check_top_setup
report_design_area
save_stage 2_floorplan
