# Top change of release 1.4: new lane views and REVISION

source flow/top_settings.tcl
source flow/lane_procs.tcl
source flow/top_procs.tcl
set_thread_count $threads
set base_dir [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "build/top"}]
set rtl_dir [expr {[info exists ::env(ECO_RTL)] ? $::env(ECO_RTL) : "build/eco/src/rtl"}]
file mkdir $build_dir

# Take REVISION from the patched RTL, so that the layout and the RTL cannot differ
set file [open $rtl_dir/chk_ring_root.v]
set text [read $file]
close $file
if {![regexp {localparam\s+\[7:0\]\s+REVISION\s*=\s*8'h([0-9A-Fa-f]{2})\s*;} $text -> value]} {
    stage_fail "no REVISION in $rtl_dir/chk_ring_root.v"
}
set revision [expr {"0x$value"}]
puts [format "change: REVISION 0x%02X from %s" $revision $rtl_dir/chk_ring_root.v]

# Read the released top with the changed lane's views and its final extraction
read_top_corners
read_db $base_dir/7_eco.odb
source_layout_hooks
set_dont_use $dont_use
read_built_constraints
time_reset_hold
source $platform/setRC.tcl
set_upper_layer_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $base_dir/final.spef
report_stage change_before
set block [ord::get_db_block]

# Keep every cell's master and place, to show that nothing moved
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend places "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
    }
    return [lsort $places]
}
set places_before [cell_places]

# Start the incremental route before the first edit
set before [net_signatures]
global_route -start_incremental

# Find one tie cell of a REVISION bit
proc revision_cell {bit side} {
    set matches {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "g_revision\\\\?\\\[$bit\\\\?\\\]\\.u_bit\\.u_tie_$side\$" [$inst getName]]} { lappend matches $inst }
    }
    if {[llength $matches] != 1} { stage_fail "[llength $matches] $side tie cells for REVISION bit $bit" }
    return [lindex $matches 0]
}

# Move each REVISION bit that differs to its other tie cell
# The bit's net changes driver and keeps its loads; the idle cell's net takes the old driver.
set moved {}
for {set bit 0} {$bit < 8} {incr bit} {
    set cells [dict create high [revision_cell $bit high] low [revision_cell $bit low]]
    set pins [dict create high [[dict get $cells high] findITerm H] low [[dict get $cells low] findITerm L]]
    set want [expr {($revision >> $bit) & 1 ? "high" : "low"}]
    set other [expr {$want eq "high" ? "low" : "high"}]
    set bit_net [[dict get $pins $other] getNet]
    set idle_net [[dict get $pins $want] getNet]
    if {$bit_net eq "NULL" || [llength [$bit_net getITerms]] < 2} {
        if {$idle_net eq "NULL" || [llength [$idle_net getITerms]] < 2} { stage_fail "REVISION bit $bit drives nothing" }
        continue
    }
    if {$idle_net ne "NULL" && [llength [$idle_net getITerms]] > 1} { stage_fail "both tie cells of REVISION bit $bit drive loads" }
    foreach side {high low} { [dict get $cells $side] setDoNotTouch 0 }
    [dict get $pins $other] disconnect
    if {$idle_net ne "NULL"} { [dict get $pins $want] disconnect }
    [dict get $pins $want] connect $bit_net
    if {$idle_net ne "NULL"} { [dict get $pins $other] connect $idle_net }
    foreach side {high low} { [dict get $cells $side] setDoNotTouch 1 }
    lappend moved "$bit to $want"
    puts "change: REVISION bit $bit, net [$bit_net getName], now on [[dict get $cells $want] getName]"
}
if {![llength $moved]} { stage_fail [format "every REVISION bit already reads 0x%02X" $revision] }

# Route the changed nets
destroy_changed_wires $before
global_route -end_incremental
detailed_route -output_drc $build_dir/7_eco_drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1

# Fill the rows, which must take nothing
set count_before [llength [$block getInsts]]
filler_placement $filler_masters
if {[llength [$block getInsts]] != $count_before} { stage_fail "filler placement added [expr {[llength [$block getInsts]] - $count_before}] cells" }
global_connect
if {[cell_places] ne $places_before} { stage_fail "a cell was added, moved or swapped" }
puts "change: $count_before cells, each with its master and place unchanged"

# Check the route
file delete $build_dir/7_eco_drc.rpt
drt::check_drc -output_file $build_dir/7_eco_drc.rpt
check_route_violations $build_dir/7_eco_drc.rpt
set antenna_violations [check_antennas -report_file $build_dir/7_eco_antenna.rpt]
if {$antenna_violations} { stage_fail "$antenna_violations antenna violations, see $build_dir/7_eco_antenna.rpt" }
puts "change: no routing or antenna violations"

# Save before extraction, which drops the router's patches
check_macros
check_supplies
check_top_setup
check_spare_cells final
save_stage 7_eco
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -remove_cells $physical_only_masters $build_dir/final_logic.v
puts "change: $build_dir/final.def, final.v and final_logic.v"

# Time the change on its own extraction
extract_wires $build_dir/final.spef
report_clock_tree final
report_lane_clocks final
report_stage final
report_worst_paths final 10
check_electrical final
