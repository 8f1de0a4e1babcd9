# Lane floorplan

source flow/lane_settings.tcl
source flow/lane_procs.tcl
set_thread_count $threads

# Read the netlist and constraints
read_kit
read_verilog $build_dir/synth.v
link_design $design
set_dont_use $dont_use
read_constraints $layout_sdc
source $platform/setRC.tcl

# Make the outline and rows
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_margin $die_width $core_top]

# Make the routing tracks
# M2 has seven tracks a row, 45 nm from the row edges and 36 nm apart inside them.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch $row_height
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064

# Place the macros
source flow/lane_macros.tcl

# Cut the rows around the macros and place taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Swap in the scan flops
source flow/scan_swap.tcl

# Build the power grid
source flow/lane_pdn.tcl

# Place the ports
source flow/lane_pins.tcl

# Check the floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers
check_macros
check_supplies
check_constraints
report_design_area
save_stage 2_floorplan
