# Lane change of release 1.4: size floor of 64

source flow/lane_settings.tcl
source flow/lane_procs.tcl
set_thread_count $threads
set base_dir [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "build/lane"}]
file mkdir $build_dir

# Read the released lane and its final extraction at both corners
read_kit_corners
read_db $base_dir/7_eco.odb
source_layout_hooks
read_built_constraints
source $platform/setRC.tcl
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

# Find the write data bits that the floor reads
# The station's frame register holds the write data; its flops drive their inverted value.
proc data_bit_net {index} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^u_station\\.frame_data\\\\?\\\[$index\\\\?\\\]" [$inst getName]]} continue
        set pin [$inst findITerm QN]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { stage_fail "[$inst getName] has no QN net" }
        lappend found [$pin getNet]
    }
    if {[llength $found] != 1} { stage_fail "[llength $found] flops hold write data bit $index" }
    return [lindex $found 0]
}
foreach index {4 5 6 7} { set data_net($index) [data_bit_net $index] }

# Find the term of the old floor of 9 that bits 7 to 4 enter
# Below 9 the compare needs bits 16:4 zero and bits 3:0 below 9, and synthesis built it as
# one chain of AND gates. The gate that takes bits 7 to 4 and the term of bits 3:0 is the one
# to bypass: bits 16:6 zero is the same chain with that gate's output replaced by bits 7:6
# zero.
set old_gates {}
foreach pin [$data_net(4) getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set inputs {}
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [[$input getNet] getName] }
    }
    set hits 0
    foreach index {4 5 6 7} { if {[$data_net($index) getName] in $inputs} { incr hits } }
    if {$hits == 4 && [llength $inputs] == 5 && [string match AND5* [[$inst getMaster] getName]]} { lappend old_gates $inst }
}
if {[llength $old_gates] != 1} { stage_fail "[llength $old_gates] gates take write data bits 7 to 4 and one more term, not 1" }
set old_gate [lindex $old_gates 0]
set old_net [[$old_gate findITerm Y] getNet]
set chain_pins {}
foreach pin [$old_net getITerms] { if {[$pin isInputSignal]} { lappend chain_pins $pin } }
if {[llength $chain_pins] != 1} { stage_fail "[$old_net getName] has [llength $chain_pins] loads, not 1" }
set chain_pin [lindex $chain_pins 0]
set chain_gate [$chain_pin getInst]
puts "change: [$old_gate getName] ([[$old_gate getMaster] getName]) drives [$old_net getName] into [$chain_gate getName]/[[$chain_pin getMTerm] getName]"

# Take the nearest free AO21 of the spare groups
# With B on its tie net the AO21 is an AND of A1 and A2.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set points [list [centre $chain_gate]]
foreach index {6 7} { lappend points [centre [[$data_net($index) getFirstOutput] getInst]] }
set target_x [expr {([lindex $points 0 0] + [lindex $points 1 0] + [lindex $points 2 0]) / 3}]
set target_y [expr {([lindex $points 0 1] + [lindex $points 1 1] + [lindex $points 2 1]) / 3}]
set best ""
set best_distance 0
foreach inst [lsort [lmap inst [$block getInsts] { $inst getName }]] {
    if {![string match spare_g*_ao21_* $inst]} continue
    set cell [$block findInst $inst]
    set tie [[$cell findITerm B] getNet]
    if {[[$cell findITerm Y] getNet] ne "NULL" || $tie eq "NULL" || [[$cell findITerm A1] getNet] ne $tie} continue
    lassign [centre $cell] x y
    set distance [expr {(abs($x - $target_x) + abs($y - $target_y)) / double($dbu)}]
    puts [format "change: %s free, %.1f um from the logic" $inst $distance]
    if {$best eq "" || $distance < $best_distance} { set best $cell; set best_distance $distance }
}
if {$best eq ""} { stage_fail "no free AO21 among the spare cells" }
set spare $best
set tie_net [[$spare findITerm B] getNet]
puts [format "change: %s taken, %.1f um from the logic, tie net %s" [$spare getName] $best_distance [$tie_net getName]]

# Start the incremental route before the first edit
set before [net_signatures]
global_route -start_incremental

# Lift dont_touch on the spare and its tie net alone
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0

# Feed the AO21 with bits 6 and 7 and put it in place of the old gate
set new_net [odb::dbNet_create $block eco_size_floor_7_6]
[$spare findITerm A1] disconnect
[$spare findITerm A1] connect $data_net(6)
[$spare findITerm A2] disconnect
[$spare findITerm A2] connect $data_net(7)
$chain_pin disconnect
[$spare findITerm Y] connect $new_net
$chain_pin connect $new_net

# Take the old gate off its net, which is then empty
[$old_gate findITerm Y] disconnect
odb::dbNet_destroy $old_net
$spare setDoNotTouch 1
$tie_net setDoNotTouch 1
$new_net setDoNotTouch 1
puts "change: [$spare getName] drives [$new_net getName] from [$data_net(6) getName] and [$data_net(7) getName]; [$old_gate getName] drives nothing"

# Route the changed nets
destroy_changed_wires $before
global_route -end_incremental
detailed_route -output_drc $build_dir/7_eco_drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1

# Fill the rows, which must take nothing
# A filler added means that a site came free, and the base layers changed.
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

# List the spares used and left in each group
set file [open $build_dir/change_spares.txt w]
puts $file "spare cells of [$block getName] after the change"
foreach group [lsort -unique [lmap inst [$block getInsts] { expr {[regexp {^(spare_g\d+)_} [$inst getName] -> prefix] ? $prefix : ""} }]] {
    if {$group eq ""} continue
    set used {}
    set left 0
    set group_tie [$block findNet ${group}_tie]
    foreach inst [$block getInsts] {
        if {![string match ${group}_* [$inst getName]] || [string match *_tielo_* [$inst getName]]} continue
        set taken 0
        foreach pin [$inst getITerms] {
            if {[$pin getSigType] in {POWER GROUND} || [[$pin getMTerm] getName] in {CLK SE SI}} continue
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && ![string match *_sdfh_* [$inst getName]]} { set taken 1 }
            if {[$pin isInputSignal] && [$pin getNet] ne $group_tie} { set taken 1 }
        }
        if {$taken} { lappend used [$inst getName] } else { incr left }
    }
    lassign [centre [$block findInst ${group}_inv_1]] x y
    puts $file [format "%s at %.1f %.1f um: %d used %s, %d left" $group [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [llength $used] [expr {[llength $used] ? "([join $used {, }])" : ""}] $left]
}
close $file
puts "change: spares in $build_dir/change_spares.txt"

# Save before extraction, which drops the router's patches
check_macros
check_supplies
check_constraints
save_stage 7_eco
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -remove_cells $physical_only_masters $build_dir/final_logic.v
puts "change: $build_dir/final.def, final.v and final_logic.v"

# Time the change on its own extraction
extract_wires $build_dir/final.spef
report_clock_tree final
report_stage final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_electrical.txt
