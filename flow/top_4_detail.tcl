# Top detailed placement

source flow/top_settings.tcl
source flow/lane_procs.tcl
source flow/top_procs.tcl
set_thread_count $threads

# Read the global placement
read_kit
read_db $build_dir/3_place.odb
set_dont_use $dont_use
read_constraints $layout_sdc
source $platform/setRC.tcl
set_upper_layer_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Legalize and improve
detailed_placement
optimize_mirroring

# Fix the spare cells at their legal places
# Left free, a later legalization moved a whole group out of the logic area.
hold_spare_cells FIRM
check_placement -verbose

# Check and report
estimate_parasitics -placement
check_macros
check_supplies
check_top_setup
check_spare_cells 4_detail
report_clock_gate_spans 4_detail
report_stage 4_detail
report_worst_paths 4_detail 10
save_stage 4_detail
