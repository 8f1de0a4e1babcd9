# Lane netlist for the equivalence check

source flow/lane_settings.tcl
source flow/lane_procs.tcl

# Read the global placement
read_kit
read_db $build_dir/3_place.odb

# Drop the scan outputs, which the RTL ties low and the stitching drives
# The check compares the functional ports only, with scan_en held low.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
file mkdir $build_dir/equiv
write_verilog $build_dir/equiv/net.v
puts "equivalence: netlist in $build_dir/equiv/net.v"
