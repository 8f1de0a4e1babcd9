# Lane macro placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the macros by master, gear macros in the order of their instance index
set gears {}
set fifos {}
foreach inst [$block getInsts] {
    switch -- [[$inst getMaster] getName] \
        $gear_master { lappend gears [$inst getName] } \
        $fifo_master { lappend fifos [$inst getName] }
}
set gears [lsort -dictionary $gears]
if {[llength $gears] != 8 || [llength $fifos] != 1} {
    stage_fail "expected 8 $gear_master and 1 $fifo_master, found [llength $gears] and [llength $fifos]"
}
set gear_width [expr {[[[$block findInst [lindex $gears 0]] getMaster] getWidth] / double($dbu)}]
set gear_height [expr {[[[$block findInst [lindex $gears 0]] getMaster] getHeight] / double($dbu)}]
set fifo_width [expr {[[[$block findInst [lindex $fifos 0]] getMaster] getWidth] / double($dbu)}]
set fifo_height [expr {[[[$block findInst [lindex $fifos 0]] getMaster] getHeight] / double($dbu)}]

# Place the gear row flush with the core's north edge and the west edge
# Macro k+1 of each pair is mirrored (MY) so that its pins, on the master's west edge, face the
# channel that it shares with macro k+2; the pairs themselves abut back to back.
set gear_y [expr {$core_top - $gear_height}]
foreach {west east} $gears {
    set pair [expr {[lsearch -exact $gears $west] / 2}]
    set west_x [expr {$pair * (2 * $gear_width + $channel_width)}]
    set east_x [expr {$west_x + $gear_width + $channel_width}]
    place_macro -macro_name $west -location [list $west_x $gear_y] -orientation MY -exact
    place_macro -macro_name $east -location [list $east_x $gear_y] -orientation R0 -exact
    puts [format "macros: %s MY and %s R0 at x %.3f and %.3f, channel %.1f um" $west $east $west_x $east_x $channel_width]
}

# Place the descriptor FIFO in the north-east corner, pins facing the logic
set fifo [lindex $fifos 0]
set fifo_x [expr {$die_width - $fifo_width}]
set fifo_y [expr {$core_top - $fifo_height}]
place_macro -macro_name $fifo -location [list $fifo_x $fifo_y] -orientation R0 -exact
puts [format "macros: %s R0 at x %.3f y %.3f" $fifo $fifo_x $fifo_y]

# Fix every macro
foreach name [concat $gears $fifos] { [$block findInst $name] setPlacementStatus FIRM }
