# Routing capacity procedures

# Edges per region: inner takes the edges between the region's own gcells, as the lane's counts
# were made; owned takes the east or north edge of every gcell of the region inside the die.
set capacity_edges inner

# Free tracks that the shares start from: through counts those free over a strap pitch, left
# those free in each gcell
set capacity_free_measure through

# Collect the signal wires of a routed stage
# Each wire and via landing takes the tracks it blocks, by the same rule as the fixed shapes.
proc capacity_wires {} {
    global block layers routed
    set wires {}
    foreach layer $layers { dict set wires $layer {} }
    set routed 0
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set routed 1
        $iterator begin [$net getWire]
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] vx vy
                foreach part [$via getBoxes] {
                    set layer [[$part getTechLayer] getName]
                    if {[dict exists $wires $layer]} {
                        dict lappend wires $layer [list [expr {$vx + [$part xMin]}] [expr {$vy + [$part yMin]}] [expr {$vx + [$part xMax]}] [expr {$vy + [$part yMax]}]]
                    }
                }
            } else {
                set layer [[$shape getTechLayer] getName]
                if {[dict exists $wires $layer]} { dict lappend wires $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] }
            }
        }
    }
    puts "capacity: [expr {$routed ? {detailed wires found, their tracks are counted} : {no detailed wires}}]"
    return $wires
}

# Route once and keep the router's resources per layer
# The router prints its resources per layer before it routes; a region adjustment of 1 takes the
# capacity of the gcells that it reaches out of them, so the difference is the capacity it
# assumes there.
proc route_resources {} {
    utl::redirectStringBegin
    set failed [catch {global_route -verbose -allow_congestion -congestion_iterations 1} message]
    set text [utl::redirectStringEnd]
    if {$failed} { stage_fail "global route: $message" }
    set resources {}
    foreach line [split $text \n] {
        if {[regexp {^(M[0-9]+)\s+(Horizontal|Vertical)\s+([0-9]+)\s+([0-9]+)\s+[0-9.]+%} $line -> layer direction original derated]} {
            dict set resources $layer $derated
        }
    }
    foreach layer $::layers {
        if {![dict exists $resources $layer]} { stage_fail "the router's resource table has no row for $layer" }
    }
    return $resources
}

# Route as the flow does and write the route's segments
proc capacity_route {adjustments segment_file} {
    foreach {layer adjustment} $adjustments { set_global_routing_layer_adjustment $layer $adjustment }
    puts "capacity: routing with adjustments $adjustments"
    route_resources
    write_global_route_segments $segment_file
}

# Find the gcell grid from the segments, which join gcell centers
# The last gcell of each axis takes the remainder of the die, so its center is off the grid.
proc capacity_gcell {segment_file} {
    set x_centers {}
    set y_centers {}
    set file [open $segment_file]
    while {[gets $file line] >= 0} {
        if {[llength $line] == 6} { lappend x_centers [lindex $line 0]; lappend y_centers [lindex $line 1] }
    }
    close $file
    if {![llength $x_centers]} { stage_fail "no route segments in $segment_file" }
    set x_centers [lsort -integer -unique $x_centers]
    set y_centers [lsort -integer -unique $y_centers]
    set gcell [expr {2 * min([lindex $x_centers 0], [lindex $y_centers 0])}]
    foreach center [concat [lrange $x_centers 0 end-1] [lrange $y_centers 0 end-1]] {
        if {($center - $gcell / 2) % $gcell} { stage_fail "segment end $center is off a gcell grid of $gcell" }
    }
    return $gcell
}

# Gcells that lie wholly between two coordinates
proc gcell_span {low high} {
    return [list [expr {int(ceil($low / double($::gcell)))}] [expr {int(floor($high / double($::gcell))) - 1}]]
}

# Box of a span of gcells in microns
proc span_box {span} {
    global gcell dbu
    lassign $span c0 c1 r0 r1
    return [list [expr {$c0 * $gcell / double($dbu)}] [expr {$r0 * $gcell / double($dbu)}] \
        [expr {($c1 + 1) * $gcell / double($dbu)}] [expr {($r1 + 1) * $gcell / double($dbu)}]]
}

# List each region's spans of gcells
proc capacity_print_regions {regions {channel stdout}} {
    dict for {region spans} $regions {
        foreach span $spans {
            lassign $span c0 c1 r0 r1
            puts $channel [format "capacity: %s gcells x %d to %d, y %d to %d (%.2f to %.2f um, %.2f to %.2f um)" $region $c0 $c1 $r0 $r1 \
                {*}[lmap index {0 2 1 3} { lindex [span_box $span] $index }]]
        }
    }
}

# Box of a region adjustment that reaches exactly the gcells of a span
# The router leaves a region's first row and column out of an adjustment of 1 and takes up to
# (1 - share) of their tracks at a smaller share, so with owned edges the box starts one
# database unit into the gcells west and south of the span, which then lose one track an edge.
proc router_box {span} {
    global capacity_edges dbu
    lassign [span_box $span] x0 y0 x1 y1
    if {$capacity_edges ne "owned"} { return [list $x0 $y0 $x1 $y1] }
    return [list [expr {$x0 > 0 ? $x0 - 1.0 / $dbu : $x0}] [expr {$y0 > 0 ? $y0 - 1.0 / $dbu : $y0}] $x1 $y1]
}

# Gcells and owned edges of a span that the router's adjustment of 1 reaches
# The router leaves out the first column or row where the box starts on the die's edge, and the
# last gcell of each axis, whose box it stretches to the die's edge.
proc router_reach {span horizontal} {
    global columns rows
    lassign $span c0 c1 r0 r1
    set across [expr {min($c1, $columns - 2) - max($c0, 1) + 1}]
    set down [expr {min($r1, $rows - 2) - max($r0, 1) + 1}]
    set owned [expr {$horizontal ? (min($c1, $columns - 2) - $c0 + 1) * ($r1 - $r0 + 1) : ($c1 - $c0 + 1) * (min($r1, $rows - 2) - $r0 + 1)}]
    return [list [expr {max(0, $across) * max(0, $down)}] $owned]
}

# Take each region out of the router's own resources, one after the other
# The layer adjustments are lifted first, so that the count shows what the router assumes
# before the flow keeps anything back. With owned edges, the capacity is scaled from the gcells
# that the router reached to the region's owned edges.
proc capacity_router {regions} {
    global layers tech capacity_edges
    foreach layer $layers { set_global_routing_layer_adjustment $layer 0.0 }
    set capacity {}
    set previous [route_resources]
    dict for {region spans} $regions {
        foreach span $spans {
            foreach layer $layers { set_global_routing_region_adjustment [router_box $span] -layer $layer -adjustment 1.0 }
        }
        set resources [route_resources]
        foreach layer $layers {
            set taken [expr {[dict get $previous $layer] - [dict get $resources $layer]}]
            if {$capacity_edges eq "owned"} {
                set horizontal [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
                set reached 0
                set owned 0
                foreach span $spans {
                    lassign [router_reach $span $horizontal] span_reached span_owned
                    incr reached $span_reached
                    incr owned $span_owned
                }
                set taken [expr {$reached ? $taken * double($owned) / $reached : 0}]
            }
            dict set capacity $region $layer $taken
        }
        set previous $resources
    }
    return $capacity
}

# Keep a fixed shape of a counted layer with its cause
proc add_shape {layer cause x0 y0 x1 y1} {
    if {[dict exists $::shapes $layer]} { dict lappend ::shapes $layer [list $cause $x0 $y0 $x1 $y1] }
}

# List the supply grid's shapes, each as {layer type via_top x0 y0 x1 y1}
# A via's landings take the type VIA and the name of the via's top layer.
proc capacity_supply_boxes {} {
    global block
    set boxes {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    set top [[$via getTopLayer] getName]
                    lassign [$box getViaXY] vx vy
                    foreach part [$via getBoxes] {
                        lappend boxes [list [[$part getTechLayer] getName] VIA $top [expr {$vx + [$part xMin]}] [expr {$vy + [$part yMin]}] \
                            [expr {$vx + [$part xMax]}] [expr {$vy + [$part yMax]}]]
                    }
                    continue
                }
                lappend boxes [list [[$box getTechLayer] getName] [$box getWireShapeType] {} [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# Place a box of a master by its instance's orientation
proc capacity_place {inst part} {
    set box [$inst getBBox]
    switch [$inst getOrient] {
        R0 { set flip_x 0; set flip_y 0 }
        MY { set flip_x 1; set flip_y 0 }
        MX { set flip_x 0; set flip_y 1 }
        R180 { set flip_x 1; set flip_y 1 }
        default { stage_fail "[$inst getName] stands in [$inst getOrient], which the count does not place" }
    }
    if {$flip_x} {
        set x0 [expr {[$box xMax] - [$part xMax]}]
        set x1 [expr {[$box xMax] - [$part xMin]}]
    } else {
        set x0 [expr {[$box xMin] + [$part xMin]}]
        set x1 [expr {[$box xMin] + [$part xMax]}]
    }
    if {$flip_y} {
        set y0 [expr {[$box yMax] - [$part yMax]}]
        set y1 [expr {[$box yMax] - [$part yMin]}]
    } else {
        set y0 [expr {[$box yMin] + [$part yMin]}]
        set y1 [expr {[$box yMin] + [$part yMax]}]
    }
    return [list $x0 $y0 $x1 $y1]
}

# Add the blocks: pins and obstructions, and each signal pin's track out through the keep-out
proc capacity_block_shapes {halo block_cause access_cause} {
    global block
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set box [$inst getBBox]
        set parts {}
        foreach obstruction [$master getObstructions] { lappend parts [list obstruction $obstruction] }
        foreach mterm [$master getMTerms] {
            set kind [expr {[$mterm getSigType] in {POWER GROUND} ? "obstruction" : "pin"}]
            foreach mpin [$mterm getMPins] {
                foreach part [$mpin getGeometry] { lappend parts [list $kind $part] }
            }
        }
        foreach item $parts {
            lassign $item kind part
            if {[$part getTechLayer] eq "NULL"} continue
            set layer [[$part getTechLayer] getName]
            lassign [capacity_place $inst $part] x0 y0 x1 y1
            add_shape $layer $block_cause $x0 $y0 $x1 $y1
            if {$kind ne "pin"} continue
            if {$x0 == [$box xMin]} { add_shape $layer $access_cause [expr {$x0 - $halo}] $y0 $x0 $y1 }
            if {$x1 == [$box xMax]} { add_shape $layer $access_cause $x1 $y0 [expr {$x1 + $halo}] $y1 }
            if {$y0 == [$box yMin]} { add_shape $layer $access_cause $x0 [expr {$y0 - $halo}] $x1 $y0 }
            if {$y1 == [$box yMax]} { add_shape $layer $access_cause $x0 $y1 $x1 [expr {$y1 + $halo}] }
        }
    }
}

# Add the ports and the routing obstructions
proc capacity_port_shapes {} {
    global block
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                add_shape [[$box getTechLayer] getName] ports [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        add_shape [[$box getTechLayer] getName] obstructions [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Sort the tracks of each layer
proc capacity_tracks {} {
    global block tech layers horizontal tracks
    set horizontal {}
    set tracks {}
    foreach layer $layers {
        set tech_layer [$tech findLayer $layer]
        dict set horizontal $layer [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
        set grid [$block findTrackGrid $tech_layer]
        if {$grid eq "NULL"} { stage_fail "no tracks on $layer" }
        dict set tracks $layer [lsort -integer -unique [expr {[dict get $horizontal $layer] ? [$grid getGridY] : [$grid getGridX]}]]
    }
}

# Count demand per gcell edge from the segments
# An edge belongs to the gcell west or south of it.
proc capacity_demand {segment_file} {
    global gcell layers
    set demand {}
    set file [open $segment_file]
    while {[gets $file line] >= 0} {
        if {[llength $line] != 6} continue
        lassign $line x0 y0 layer x1 y1 other
        if {$layer ne $other || $layer ni $layers} continue
        if {$y0 == $y1 && $x0 != $x1} {
            set row [expr {$y0 / $gcell}]
            for {set column [expr {min($x0, $x1) / $gcell}]} {$column < max($x0, $x1) / $gcell} {incr column} {
                dict incr demand "$layer $column $row"
            }
        } elseif {$x0 == $x1 && $y0 != $y1} {
            set column [expr {$x0 / $gcell}]
            for {set row [expr {min($y0, $y1) / $gcell}]} {$row < max($y0, $y1) / $gcell} {incr row} {
                dict incr demand "$layer $column $row"
            }
        }
    }
    close $file
    return $demand
}

# Look up each shape's spacing once
proc shape_spacing {tech_layer width length} {
    set key "[$tech_layer getName] $width $length"
    if {![dict exists $::spacings $key]} { dict set ::spacings $key [$tech_layer getSpacing $width $length] }
    return [dict get $::spacings $key]
}
set spacings {}

# Bucket boxes of a span by the gcells that they reach into
proc capacity_buckets {boxes span reach {index 0}} {
    global gcell
    lassign $span c0 c1 r0 r1
    set x_low [expr {$c0 * $gcell}]
    set x_high [expr {($c1 + 1) * $gcell}]
    set y_low [expr {$r0 * $gcell}]
    set y_high [expr {($r1 + 1) * $gcell}]
    set buckets {}
    foreach item $boxes {
        lassign [lrange $item $index end] x0 y0 x1 y1
        if {$x1 + $reach <= $x_low || $x0 - $reach >= $x_high || $y1 + $reach <= $y_low || $y0 - $reach >= $y_high} continue
        set a0 [expr {max($c0, ($x0 - $reach) / $gcell)}]
        set a1 [expr {min($c1, ($x1 + $reach) / $gcell)}]
        set b0 [expr {max($r0, ($y0 - $reach) / $gcell)}]
        set b1 [expr {min($r1, ($y1 + $reach) / $gcell)}]
        for {set column $a0} {$column <= $a1} {incr column} {
            for {set row $b0} {$row <= $b1} {incr row} { dict lappend buckets "$column $row" $item }
        }
    }
    return $buckets
}

# Count the tracks that pass through each gcell of the regions, and what blocks the others
# A track is blocked in a gcell when a wire of the layer's width on it would come closer than
# the layer's spacing to a fixed shape anywhere inside the gcell; the cause listed first wins.
# Each gcell's counts go to the CSV and to the dict gcell_counts, the regions' sums to totals.
# The tracks that stay free over one M5 strap pitch are counted among the gcells of the same
# group (by default the region's own).
proc capacity_count {regions wires demand csv {groups {}}} {
    global tech layers causes gcell horizontal tracks shapes totals gcell_counts m5_strap_pitch dbu
    set window [expr {int(ceil($m5_strap_pitch * $dbu / $gcell))}]
    set totals {}
    set gcell_counts {}
    set blocked_tracks {}
    set free_tracks {}
    set members {}
    dict for {region spans} $regions {
        set group [expr {[dict exists $groups $region] ? [dict get $groups $region] : $region}]
        foreach layer $layers {
            set tech_layer [$tech findLayer $layer]
            # Wide shapes keep a wider spacing on M4 to M6, so each shape takes the spacing of its width.
            set half_width [expr {[$tech_layer getWidth] / 2}]
            set reach [expr {$half_width + [$tech_layer getSpacing 1000000 1000000]}]
            set is_horizontal [dict get $horizontal $layer]
            set layer_tracks [dict get $tracks $layer]
            foreach cause [concat tracks $causes left demand edges short through routed] { dict set totals $region $layer $cause 0 }

            foreach span $spans {
                lassign $span c0 c1 r0 r1
                set buckets [capacity_buckets [dict get $shapes $layer] $span $reach 1]
                set wire_buckets [capacity_buckets [dict get $wires $layer] $span $reach]
                for {set column $c0} {$column <= $c1} {incr column} {
                    for {set row $r0} {$row <= $r1} {incr row} {
                        set gx0 [expr {$column * $gcell}]
                        set gx1 [expr {$gx0 + $gcell}]
                        set gy0 [expr {$row * $gcell}]
                        set gy1 [expr {$gy0 + $gcell}]
                        if {$is_horizontal} { lassign [list $gy0 $gy1 $gx0 $gx1] low high along0 along1 } else { lassign [list $gx0 $gx1 $gy0 $gy1] low high along0 along1 }
                        set first [lsearch -sorted -integer -bisect $layer_tracks [expr {$low - 1}]]
                        set gcell_tracks {}
                        foreach track [lrange $layer_tracks [expr {$first + 1}] end] {
                            if {$track >= $high} break
                            lappend gcell_tracks $track
                        }
                        set counts [dict create]
                        foreach cause $causes { dict set counts $cause 0 }
                        set blocks {}
                        if {[dict exists $buckets "$column $row"]} {
                            foreach shape [dict get $buckets "$column $row"] {
                                lassign $shape cause x0 y0 x1 y1
                                if {$is_horizontal} { lassign [list $y0 $y1 $x0 $x1] across0 across1 s0 s1 } else { lassign [list $x0 $x1 $y0 $y1] across0 across1 s0 s1 }
                                set spacing [shape_spacing $tech_layer [expr {min($across1 - $across0, $s1 - $s0)}] [expr {$s1 - $s0}]]
                                if {$s1 + $spacing <= $along0 || $s0 - $spacing >= $along1} continue
                                set shape_reach [expr {$half_width + $spacing}]
                                lappend blocks [list [lsearch -exact $causes $cause] [expr {$across0 - $shape_reach}] [expr {$across1 + $shape_reach}]]
                            }
                            set blocks [lsort -integer -index 0 $blocks]
                        }
                        set blocked_here {}
                        foreach track $gcell_tracks {
                            foreach block_span $blocks {
                                lassign $block_span index lower upper
                                if {$track > $lower && $track < $upper} {
                                    dict incr counts [lindex $causes $index]
                                    lappend blocked_here $track
                                    break
                                }
                            }
                        }
                        dict set blocked_tracks "$layer $column $row" $blocked_here
                        dict set free_tracks "$layer $column $row" [expr {[llength $gcell_tracks] - [llength $blocked_here]}]
                        dict set members "$layer $column $row" $group
                        set taken {}
                        if {[dict exists $wire_buckets "$column $row"]} {
                            foreach wire [dict get $wire_buckets "$column $row"] {
                                lassign $wire x0 y0 x1 y1
                                if {$is_horizontal} { lassign [list $y0 $y1 $x0 $x1] across0 across1 s0 s1 } else { lassign [list $x0 $x1 $y0 $y1] across0 across1 s0 s1 }
                                if {$s1 <= $along0 || $s0 >= $along1} continue
                                set shape_reach [expr {$half_width + [shape_spacing $tech_layer [expr {min($across1 - $across0, $s1 - $s0)}] [expr {$s1 - $s0}]]}]
                                lappend taken [list [expr {$across0 - $shape_reach}] [expr {$across1 + $shape_reach}]]
                            }
                        }
                        set used_tracks 0
                        foreach track $gcell_tracks {
                            if {$track in $blocked_here} continue
                            foreach wire_span $taken {
                                if {$track > [lindex $wire_span 0] && $track < [lindex $wire_span 1]} { incr used_tracks; break }
                            }
                        }
                        dict set totals $region $layer routed [expr {[dict get $totals $region $layer routed] + $used_tracks}]

                        set blocked 0
                        foreach cause $causes { incr blocked [dict get $counts $cause] }
                        set left [expr {[llength $gcell_tracks] - $blocked}]
                        set used [expr {[dict exists $demand "$layer $column $row"] ? [dict get $demand "$layer $column $row"] : 0}]
                        dict set totals $region $layer tracks [expr {[dict get $totals $region $layer tracks] + [llength $gcell_tracks]}]
                        foreach cause $causes {
                            dict set totals $region $layer $cause [expr {[dict get $totals $region $layer $cause] + [dict get $counts $cause]}]
                        }
                        dict set totals $region $layer left [expr {[dict get $totals $region $layer left] + $left}]
                        dict set totals $region $layer demand [expr {[dict get $totals $region $layer demand] + $used}]
                        # With inner edges the last gcell of a row or column has no edge of its own.
                        if {$::capacity_edges eq "owned"} {
                            set has_edge [expr {$is_horizontal ? $column < $::columns - 1 : $row < $::rows - 1}]
                        } else {
                            set has_edge [expr {($is_horizontal && $column < $c1) || (!$is_horizontal && $row < $r1)}]
                        }
                        if {$has_edge} {
                            dict set totals $region $layer edges [expr {[dict get $totals $region $layer edges] + 1}]
                            if {$used > $left} { dict set totals $region $layer short [expr {[dict get $totals $region $layer short] + 1}] }
                        }
                        dict set gcell_counts "$layer $column $row" [list region $region tracks [llength $gcell_tracks] left $left demand $used routed $used_tracks]
                        puts $csv "$region,$layer,$column,$row,[llength $gcell_tracks],[join [lmap cause $causes {dict get $counts $cause}] ,],$left,$used,$used_tracks"
                    }
                }
            }
        }
    }

    # Count the tracks that stay free over one M5 strap pitch along the layer
    # The stacks repeat at that pitch, so a track that a landing cuts anywhere in it carries
    # no wire past the stacks without a jog to another layer.
    dict for {region spans} $regions {
        foreach layer $layers {
            set is_horizontal [dict get $horizontal $layer]
            foreach span $spans {
                lassign $span c0 c1 r0 r1
                for {set column $c0} {$column <= $c1} {incr column} {
                    for {set row $r0} {$row <= $r1} {incr row} {
                        set key "$layer $column $row"
                        set cut [dict get $blocked_tracks $key]
                        set group [dict get $members $key]
                        for {set step 1} {$step < $window} {incr step} {
                            set next [expr {$is_horizontal ? "$layer [expr {$column + $step}] $row" : "$layer $column [expr {$row + $step}]"}]
                            if {[dict exists $members $next] && [dict get $members $next] eq $group} { lappend cut {*}[dict get $blocked_tracks $next] }
                        }
                        set cut [lsort -unique $cut]
                        set free [expr {[dict get $free_tracks $key] + [llength [dict get $blocked_tracks $key]] - [llength $cut]}]
                        dict set totals $region $layer through [expr {[dict get $totals $region $layer through] + $free}]
                        dict set gcell_counts $key through $free
                    }
                }
            }
        }
    }
}

# Read the tracks that detailed routing took on the same placement, by region and by gcell
proc capacity_read_routed {routed_csv} {
    global routed_totals routed_gcells
    set routed_totals {}
    set routed_gcells {}
    if {![file exists $routed_csv]} { stage_fail "no capacity count of the routed stage at $routed_csv" }
    set file [open $routed_csv]
    gets $file header
    if {[lindex [split $header ,] end] ne "routed"} { stage_fail "$routed_csv has no routed column" }
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        dict incr routed_totals "[lindex $fields 0] [lindex $fields 1]" [lindex $fields end]
        dict set routed_gcells [join [lrange $fields 1 3]] [lindex $fields end]
    }
    close $file
}
set routed_totals {}
set routed_gcells {}

# Share of a layer that the router must keep back in a region
# A global route runs across gcells, so it can count only the tracks that stay free over a strap
# pitch (through), and detailed routing spends routed - demand tracks a gcell inside gcells. The
# router should therefore count through - (routed - demand), and the layer keeps back the rest.
proc keep_back {region layer count edges} {
    if {$::routed || ![dict exists $::routed_totals "$region $layer"] || !$edges} { return - }
    set left [expr {[dict get $::totals $region $layer $::capacity_free_measure] / double($count)}]
    set spent [expr {[dict get $::routed_totals "$region $layer"] / double($count) - [dict get $::totals $region $layer demand] / double($edges)}]
    set router [expr {[dict get $::router_capacity $region $layer] / double($edges)}]
    if {$router <= 0} { return - }
    return [format %.2f [expr {max(0.0, 1.0 - ($left - $spent) / $router)}]]
}

# Gcells in a region's spans
proc region_gcells {spans} {
    set count 0
    foreach span $spans {
        lassign $span c0 c1 r0 r1
        incr count [expr {($c1 - $c0 + 1) * ($r1 - $r0 + 1)}]
    }
    return $count
}

# Report per layer: tracks per gcell, what blocks them, what is left, and the router's view
proc capacity_report {regions report} {
    global layers causes totals routed router_capacity
    dict for {region spans} $regions {
        set count [region_gcells $spans]
        set header [format "%-6s %7s %s %7s %8s %8s %8s %6s %8s %9s %s" layer tracks [join [lmap cause $causes {format %8s $cause}] " "] left through router demand short routed keep_back "(per gcell; $region, $count gcells)"]
        foreach channel [list stdout $report] { puts $channel "capacity: $region\n$header" }
        foreach layer $layers {
            set edges [dict get $totals $region $layer edges]
            set short [dict get $totals $region $layer short]
            set router -
            set used -
            set short_edges -
            set taken -
            if {!$routed && $edges} {
                set router [format %.2f [expr {[dict get $router_capacity $region $layer] / double($edges)}]]
                set used [format %.2f [expr {[dict get $totals $region $layer demand] / double($edges)}]]
                set short_edges $short
            } else {
                set taken [format %.2f [expr {[dict get $totals $region $layer routed] / double($count)}]]
            }
            set line [format "%-6s %7.2f %s %7.2f %8.2f %8s %8s %6s %8s %9s" $layer \
                [expr {[dict get $totals $region $layer tracks] / double($count)}] \
                [join [lmap cause $causes {format %8.2f [expr {[dict get $totals $region $layer $cause] / double($count)}]}] " "] \
                [expr {[dict get $totals $region $layer left] / double($count)}] \
                [expr {[dict get $totals $region $layer through] / double($count)}] \
                $router $used $short_edges $taken [keep_back $region $layer $count $edges]]
            foreach channel [list stdout $report] { puts $channel $line }
        }
    }
}
