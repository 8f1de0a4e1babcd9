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
fold_gated_registers
global_placement -timing_driven -density $place_density -random_seed $place_seed
unfold_gated_registers

# Add the spare cells beside their modules
insert_spare_cells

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
keep_spare_flops 1

# Cap the cell density of the band under the macro row while the repair buffers are placed
# Without the cap, the incremental placement moved 3,000 to 4,100 cells into the band,
# depending on the spare cells and the seed alone, and at 4,100 the band's M6 did not
# route (36,000 violations). The cap holds it near 2,500.
set band_cell_density 65
set block [ord::get_db_block]
set gear_boxes [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gear_master} continue
    $inst getBBox
}]
set band_x1 [tcl::mathfunc::max {*}[lmap box $gear_boxes { $box xMax }]]
set band_y1 [tcl::mathfunc::min {*}[lmap box $gear_boxes { $box yMin }]]
set core [$block getCoreArea]
set band_blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] $band_x1 $band_y1]
$band_blockage setMaxDensity $band_cell_density

# Place the repair buffers
# The spare groups are held at their places, which detailed placement then legalizes. So are
# the port buffers: left free, one scan output's buffer went 135 um towards its chain's end,
# and the top then saw 410 ps edges from the lane's view of that port.
hold_spare_cells LOCKED
hold_port_buffers LOCKED
fold_gated_registers
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed
unfold_gated_registers
hold_spare_cells PLACED
hold_port_buffers PLACED
odb::dbBlockage_destroy $band_blockage

# Move each clock gate beside what it clocks
place_clock_gates $macro_halo
estimate_parasitics -placement

# Repair setup against ideal clocks
repair_timing -setup

# Check the placement
check_macros
check_supplies 0
check_constraints
check_spare_cells 3_place
report_stage 3_place
save_stage 3_place
