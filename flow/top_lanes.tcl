# Top lane placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the lanes by master
set lanes [lmap inst [lane_instances] { $inst getName }]
if {$lanes ne [lsort [dict keys $lane_places]]} { stage_fail "expected lanes [dict keys $lane_places], found {$lanes}" }

# Place each lane in its corner of the strip
# The channel width puts the mirrored lanes' M5 pins on the M5 tracks. Without -exact,
# place_macro stops on those lanes with MPL-0005 although their pins are in step.
set east_x [expr {$lane_width + $channel_width}]
set north_y [expr {$die_height - $lane_height}]
dict for {name place} $lane_places {
    lassign $place orientation side level
    set x [expr {$side eq "west" ? 0.0 : $east_x}]
    set y [expr {$level eq "south" ? 0.0 : $north_y}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "lanes: %s %s at x %.3f y %.3f" $name [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Report the channels
foreach {west east} {u_lane0 u_lane1 u_lane2 u_lane3} {
    set gap [expr {([[[$block findInst $east] getBBox] xMin] - [[[$block findInst $west] getBBox] xMax]) / double($dbu)}]
    puts [format "lanes: channel %s to %s %.3f um" $west $east $gap]
}

# Count the lane pins off their layer's tracks
# No mirror axis keeps both the M3 and the M5 tracks in step, so a mirrored lane with ports
# on both layers has the ports of one of them half a track off.
set on_track {}
foreach inst [lane_instances] {
    set off {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        set layer_name [$layer getName]
        if {![dict exists $on_track $layer_name]} {
            dict set on_track $layer_name {}
            foreach x [[$block findTrackGrid $layer] getGridX] { dict set on_track $layer_name $x 1 }
        }
        set box [$iterm getBBox]
        if {![dict exists $on_track $layer_name [expr {([$box xMin] + [$box xMax]) / 2}]]} { dict incr off $layer_name }
    }
    puts "lanes: [$inst getName] pins off track: [expr {[dict size $off] ? $off : {none}}]"
    if {[dict exists $off M5]} { stage_fail "[$inst getName] has M5 pins off the M5 tracks" }
}
