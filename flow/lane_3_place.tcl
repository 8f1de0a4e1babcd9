# Lane global placement

source flow/lane_settings.tcl
source flow/lane_procs.tcl
set_thread_count $threads

# Read the floorplan
read_kit
read_db $build_dir/2_floorplan.odb
source_layout_hooks
set_dont_use $dont_use
read_constraints $layout_sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the cells
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Stitch the scan chains
source flow/scan_stitch.tcl
global_connect

# Buffer every signal port
# Sign-off wants a buffer at each port that switches, and the input buffers also start the
# hold delay that the port budgets ask for.
buffer_ports

# Repair slew, capacitance and fanout, scan_en's tree included
estimate_parasitics -placement
repair_design

# Place the repair buffers
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement

# Repair setup against ideal clocks
repair_timing -setup

# Check the placement
check_macros
check_supplies 0
check_constraints
report_stage 3_place
save_stage 3_place
