# Top global placement

source flow/top_settings.tcl
source flow/lane_procs.tcl
source flow/top_procs.tcl
set_thread_count $threads

# Read the floorplan
read_kit
read_db $build_dir/2_floorplan.odb
source_layout_hooks
set_dont_use $dont_use
read_constraints $layout_sdc
source $platform/setRC.tcl
set_upper_layer_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the cells
fold_gated_registers
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed
unfold_gated_registers

# Add the spare cells beside their modules
insert_spare_cells

# Stitch the scan chains
source flow/scan_stitch.tcl
global_connect

# Buffer the ports, as sign-off asks for every port that switches
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout, scan_en's tree included
estimate_parasitics -placement
repair_design
keep_spare_flops 1

# Place the repair buffers
# The spare groups are held at their places, which detailed placement then legalizes.
hold_spare_cells LOCKED
fold_gated_registers
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed
unfold_gated_registers
hold_spare_cells PLACED

# Move each clock gate beside what it clocks
place_clock_gates $lane_halo
estimate_parasitics -placement

# Repair again what the placement moved apart
# At density 0.58 it left one buffer 100 um from the six spare flops' scan enables (469 ps, run T30).
repair_design

# Repair setup against ideal clocks
repair_timing -setup

# Check the placement
check_macros
check_supplies 0
check_top_setup
check_spare_cells 3_place
report_stage 3_place
report_worst_paths 3_place 10
save_stage 3_place
