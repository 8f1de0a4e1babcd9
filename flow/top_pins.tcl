# Top port placement

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Order the ports along each edge
# North, west to east: the streams of the west lanes, clock and reset, then the streams of the
# east lanes. West, north to south: the chains of the north lanes, the ring, the test controls
# with the top's chains, and the chains of the south lanes.
proc chain_ports {first last} {
    set names {}
    for {set chain $first} {$chain <= $last} {incr chain} { lappend names "scan_in\[$chain\]" "scan_out\[$chain\]" }
    return $names
}
set edge_groups [list \
    north {s0_axis_* s2_axis_* clk rst_n s1_axis_* s3_axis_*} \
    south {m_axis_*} \
    west [concat [chain_ports 0 19] {ring_clk ring_rst_n ring_req_* ring_rsp_* test_mode mbist_mode scan_en} \
        [chain_ports 40 47] [chain_ports 20 39]]]
set edge_ports {}
set placed {}
dict for {edge patterns} $edge_groups {
    set names {}
    foreach pattern $patterns {
        set matches [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
        if {![llength $matches]} { stage_fail "no port matches $pattern" }
        foreach name $matches {
            if {[dict exists $placed $name]} continue
            dict set placed $name $edge
            lappend names $name
        }
    }
    dict set edge_ports $edge $names
}
set all_ports [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]
set missing [lmap name $all_ports { if {[dict exists $placed $name]} continue; set name }]
if {[llength $missing]} { stage_fail "ports on no edge: $missing" }

# Find where each layer may carry a port
# Lane metal blocks M1 to M6 over a lane and its keep-out, so there only M7 is free.
set lane_boxes {}
foreach inst [lane_instances] {
    set box [$inst getBBox]
    set halo [expr {round($lane_halo * $dbu)}]
    lappend lane_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc over_lane {x0 y0 x1 y1} {
    foreach box $::lane_boxes {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
    }
    return 0
}

# Find the supply wires along the edges
set length [expr {round($port_length * $dbu)}]
set clearance [expr {round(0.1 * $dbu)}]
set supply_boxes {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            lappend supply_boxes [list [[$wire getTechLayer] getName] [expr {[$wire xMin] - $clearance}] [expr {[$wire yMin] - $clearance}] \
                [expr {[$wire xMax] + $clearance}] [expr {[$wire yMax] + $clearance}]]
        }
    }
}
proc on_supply {layer x0 y0 x1 y1} {
    foreach box $::supply_boxes {
        lassign $box name a0 b0 a1 b1
        if {$name eq $layer && $x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
    }
    return 0
}

# Collect the free slots on every few tracks of each layer
set gcell [expr {round($router_gcell * $dbu)}]
set die [$block getDieArea]
set slots {north {} south {} west {}}
dict for {edge layers} $edge_port_layers {
    foreach layer_name $layers {
        set layer [$tech findLayer $layer_name]
        set width [$layer getWidth]
        set grid [$block findTrackGrid $layer]
        if {$edge eq "west"} {
            set positions [$grid getGridY]
        } else {
            set positions [$grid getGridX]
        }
        set step [dict get $edge_track_step $edge]
        set tracks {}
        for {set index 0} {$index < [llength $positions]} {incr index $step} { lappend tracks [lindex $positions $index] }
        foreach position $tracks {
            set half [expr {$width / 2}]
            switch $edge {
                north { set box [list [expr {$position - $half}] [expr {[$die yMax] - $length}] [expr {$position + $half}] [$die yMax]] }
                south { set box [list [expr {$position - $half}] [$die yMin] [expr {$position + $half}] [expr {[$die yMin] + $length}]] }
                west { set box [list [$die xMin] [expr {$position - $half}] [expr {[$die xMin] + $length}] [expr {$position + $half}]] }
            }
            if {[lindex $box 0] < [$die xMin] || [lindex $box 2] > [$die xMax] || [lindex $box 1] < [$die yMin] || [lindex $box 3] > [$die yMax]} continue
            if {$layer_name ni $lane_free_layers && [over_lane {*}$box]} continue
            if {$edge ne "west" && [lindex $box 0] / $gcell != ([lindex $box 2] - 1) / $gcell} continue
            if {[on_supply $layer_name {*}$box]} continue
            dict lappend slots $edge [list $position $layer_name]
        }
    }
}

# Find the middle of the west and the east lanes' ingress pins
# A stream's ports stand over its lane's ingress pins, so that the top's ingress registers sit
# between the two and the beat does not run along the spine past the lane's other ports.
set ingress_x {west {} east {}}
foreach inst [lane_instances] {
    set box [$inst getBBox]
    set side [expr {[$box xMax] <= ([$die xMin] + [$die xMax]) / 2 ? "west" : "east"}]
    foreach iterm [$inst getITerms] {
        if {![string match in_* [[$iterm getMTerm] getName]]} continue
        dict lappend ingress_x $side [[$iterm getBBox] xCenter]
    }
}
foreach side {west east} {
    set xs [dict get $ingress_x $side]
    if {![llength $xs]} { stage_fail "no ingress pin found on the $side lanes" }
    dict set ingress_x $side [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
}

# Group the ports of each edge around a centre
# North centres the streams on their lanes' ingress pins and the clock and reset on the
# channel, south centres on the channel and west on the spine.
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set port_groups {}
foreach {edge patterns centre} [list \
    north {clk rst_n} $middle_x \
    north {s0_axis_* s2_axis_*} [dict get $ingress_x west] \
    north {s1_axis_* s3_axis_*} [dict get $ingress_x east] \
    south {*} $middle_x \
    west {*} $middle_y] {
    set names {}
    foreach name [dict get $edge_ports $edge] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    dict set edge_ports $edge [lmap name [dict get $edge_ports $edge] { if {$name in $names} continue; set name }]
    lappend port_groups [list $edge $names $centre]
}
dict for {edge names} $edge_ports {
    if {[llength $names]} { stage_fail "$edge edge: no group for [join $names {, }]" }
}

# Place each group's ports on the free slots nearest its centre
foreach group $port_groups {
    lassign $group edge names centre
    set free [dict get $slots $edge]
    if {[llength $free] < [llength $names]} { stage_fail "$edge edge: [llength $names] ports for [llength $free] free slots" }
    set ranked [lsort -integer -index 0 [lmap slot $free { list [expr {abs([lindex $slot 0] - $centre)}] {*}$slot }]]
    set chosen [lsort -integer -index 1 [lrange $ranked 0 [expr {[llength $names] - 1}]]]
    dict set slots $edge [lmap slot [lrange $ranked [llength $names] end] { lrange $slot 1 end }]
    # West counts from the north, so that the order above runs down the edge
    if {$edge eq "west"} { set chosen [lreverse $chosen] }
    foreach name $names slot $chosen {
        lassign $slot distance position layer_name
        set width [expr {[[$tech findLayer $layer_name] getWidth] / double($dbu)}]
        set at [expr {$position / double($dbu)}]
        switch $edge {
            north { place_pin -pin_name $name -layer $layer_name -location [list $at [expr {([$die yMax] - $length / 2.0) / $dbu}]] -pin_size [list $width $port_length] }
            south { place_pin -pin_name $name -layer $layer_name -location [list $at [expr {([$die yMin] + $length / 2.0) / $dbu}]] -pin_size [list $width $port_length] }
            west { place_pin -pin_name $name -layer $layer_name -location [list [expr {([$die xMin] + $length / 2.0) / $dbu}] $at] -pin_size [list $port_length $width] }
        }
    }
    set span [lmap slot $chosen { expr {[lindex $slot 1] / double($dbu)} }]
    puts [format "pins: %s edge, %d ports from %.3f to %.3f um on %s, about %.3f um" $edge [llength $names] \
        [tcl::mathfunc::min {*}$span] [tcl::mathfunc::max {*}$span] [join [lsort -unique [lmap slot $chosen { lindex $slot 2 }]] " and "] \
        [expr {$centre / double($dbu)}]]
}
