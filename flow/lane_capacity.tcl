# Lane routing capacity count

source flow/lane_settings.tcl
source flow/lane_procs.tcl
set_thread_count $threads

# Read a placed stage
set stage [expr {[info exists ::env(LANE_CAPACITY_STAGE)] ? $::env(LANE_CAPACITY_STAGE) : "6_groute"}]
if {![file exists $build_dir/$stage.odb]} { stage_fail "no database at $build_dir/$stage.odb" }
read_kit
read_db $build_dir/$stage.odb
source_layout_hooks
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set layers {M2 M3 M4 M5 M6}
set causes {macros pin_access ports obstructions rails straps band_pair via_stacks}

# Collect the signal wires of a routed stage
# Each wire and via landing takes the tracks it blocks, by the same rule as the fixed shapes.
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

# Route as the flow does and keep the router's resources and segments
# The router prints its resources per layer before it routes; a region adjustment of 1 takes
# exactly the region's capacity out of them, so the difference is the capacity it assumes there.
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
# LANE_CAPACITY_ADJUSTMENTS replaces the flow's adjustments, to count an earlier run as it was routed.
if {[info exists ::env(LANE_CAPACITY_ADJUSTMENTS)]} { set route_adjustments $::env(LANE_CAPACITY_ADJUSTMENTS) }
foreach {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
puts "capacity: routing with adjustments $route_adjustments"
route_resources
set segment_file $build_dir/${stage}_segments.txt
write_global_route_segments $segment_file

# Find the gcell grid from the segments, which join gcell centers
# The last gcell of each axis takes the remainder of the die, so its center is off the grid.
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
set die [$block getDieArea]
set columns [expr {[$die dx] / $gcell}]
set rows [expr {[$die dy] / $gcell}]
puts [format "capacity: gcells of %.3f um, %d by %d" [expr {$gcell / double($dbu)}] $columns $rows]

# Regions: the band under the gear row, the logic area beside the FIFO and the east gear macro,
# over which the logic area's nets leave for the west
set gear_box {}
set fifo_box {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$name eq $gear_master} {
        if {![info exists east_box] || [$box xMax] > [lindex $east_box 2]} { set east_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        if {![llength $gear_box]} { set gear_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        lassign $gear_box x0 y0 x1 y1
        set gear_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } elseif {$name eq $fifo_master} {
        set fifo_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![llength $gear_box] || ![llength $fifo_box]} { stage_fail "gear row or FIFO not found" }
proc gcell_span {low high} {
    return [list [expr {int(ceil($low / double($::gcell)))}] [expr {int(floor($high / double($::gcell))) - 1}]]
}
set regions [dict create \
    band [concat [gcell_span [$die xMin] [lindex $gear_box 2]] [gcell_span [$die yMin] [lindex $gear_box 1]]] \
    logic [concat [gcell_span [lindex $gear_box 2] [lindex $fifo_box 0]] [gcell_span [lindex $gear_box 1] [lindex $gear_box 3]]] \
    east_gear [concat [gcell_span [lindex $east_box 0] [lindex $east_box 2]] [gcell_span [lindex $gear_box 1] [lindex $gear_box 3]]]]
dict for {region span} $regions {
    lassign $span c0 c1 r0 r1
    puts [format "capacity: %s gcells x %d to %d, y %d to %d (%.2f to %.2f um, %.2f to %.2f um)" $region $c0 $c1 $r0 $r1 \
        [expr {$c0 * $gcell / double($dbu)}] [expr {($c1 + 1) * $gcell / double($dbu)}] \
        [expr {$r0 * $gcell / double($dbu)}] [expr {($r1 + 1) * $gcell / double($dbu)}]]
}

# Take each region out of the router's own resources, one after the other
# The layer adjustments are lifted first, so that the count shows what the router assumes
# before the flow keeps anything back.
foreach layer $layers { set_global_routing_layer_adjustment $layer 0.0 }
set router_capacity {}
set previous [route_resources]
dict for {region span} $regions {
    lassign $span c0 c1 r0 r1
    set box [list [expr {$c0 * $gcell / double($dbu)}] [expr {$r0 * $gcell / double($dbu)}] \
        [expr {($c1 + 1) * $gcell / double($dbu)}] [expr {($r1 + 1) * $gcell / double($dbu)}]]
    foreach layer $layers { set_global_routing_region_adjustment $box -layer $layer -adjustment 1.0 }
    set resources [route_resources]
    foreach layer $layers {
        dict set router_capacity $region $layer [expr {[dict get $previous $layer] - [dict get $resources $layer]}]
    }
    set previous $resources
}

# Collect the fixed shapes by layer and cause
set shapes {}
foreach layer $layers { dict set shapes $layer {} }
proc add_shape {layer cause x0 y0 x1 y1} {
    if {[dict exists $::shapes $layer]} { dict lappend ::shapes $layer [list $cause $x0 $y0 $x1 $y1] }
}

# Add the grid: rails, straps, the band's M6 pair and the via stacks
set band_top [lindex $gear_box 1]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lassign [$box getViaXY] vx vy
                foreach part [$via getBoxes] {
                    add_shape [[$part getTechLayer] getName] via_stacks [expr {$vx + [$part xMin]}] [expr {$vy + [$part yMin]}] \
                        [expr {$vx + [$part xMax]}] [expr {$vy + [$part yMax]}]
                }
                continue
            }
            # Patches that the grid adds around its stacks count with the stacks.
            set layer [[$box getTechLayer] getName]
            if {[$box getWireShapeType] eq "FOLLOWPIN"} {
                set cause rails
            } elseif {[$box getWireShapeType] ne "STRIPE"} {
                set cause via_stacks
            } elseif {$layer eq "M6" && [$box yMax] <= $band_top} {
                set cause band_pair
            } else {
                set cause straps
            }
            add_shape $layer $cause [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}

# Add the macros: pins and obstructions, and each signal pin's track out through the keep-out
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set mirrored [expr {[$inst getOrient] eq "MY"}]
    set parts {}
    foreach obstruction [$master getObstructions] { lappend parts [list macros $obstruction] }
    foreach mterm [$master getMTerms] {
        set cause [expr {[$mterm getSigType] in {POWER GROUND} ? "macros" : "pins"}]
        foreach mpin [$mterm getMPins] {
            foreach part [$mpin getGeometry] { lappend parts [list $cause $part] }
        }
    }
    foreach item $parts {
        lassign $item cause part
        if {[$part getTechLayer] eq "NULL"} continue
        set layer [[$part getTechLayer] getName]
        if {$mirrored} {
            set x0 [expr {[$box xMax] - [$part xMax]}]
            set x1 [expr {[$box xMax] - [$part xMin]}]
        } else {
            set x0 [expr {[$box xMin] + [$part xMin]}]
            set x1 [expr {[$box xMin] + [$part xMax]}]
        }
        set y0 [expr {[$box yMin] + [$part yMin]}]
        set y1 [expr {[$box yMin] + [$part yMax]}]
        if {$cause eq "pins"} {
            add_shape $layer macros $x0 $y0 $x1 $y1
            if {$x0 == [$box xMin]} { add_shape $layer pin_access [expr {$x0 - $halo}] $y0 $x0 $y1 }
            if {$x1 == [$box xMax]} { add_shape $layer pin_access $x1 $y0 [expr {$x1 + $halo}] $y1 }
        } else {
            add_shape $layer macros $x0 $y0 $x1 $y1
        }
    }
}

# Add the ports and the routing obstructions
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

# Sort the tracks of each layer
set horizontal {}
set tracks {}
foreach layer $layers {
    set tech_layer [$tech findLayer $layer]
    dict set horizontal $layer [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
    set grid [$block findTrackGrid $tech_layer]
    if {$grid eq "NULL"} { stage_fail "no tracks on $layer" }
    dict set tracks $layer [lsort -integer -unique [expr {[dict get $horizontal $layer] ? [$grid getGridY] : [$grid getGridX]}]]
}

# Count demand per gcell edge from the segments
# An edge belongs to the gcell west or south of it.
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

# Look up each shape's spacing once, and count free runs over one strap pitch of gcells
set window [expr {int(ceil($m5_strap_pitch * $dbu / $gcell))}]
proc shape_spacing {tech_layer width length} {
    set key "[$tech_layer getName] $width $length"
    if {![dict exists $::spacings $key]} { dict set ::spacings $key [$tech_layer getSpacing $width $length] }
    return [dict get $::spacings $key]
}
set spacings {}

# Count the tracks that pass through each gcell, and what blocks the others
# A track is blocked in a gcell when a wire of the layer's width on it would come closer than
# the layer's spacing to a fixed shape anywhere inside the gcell; the cause listed first wins.
set csv [open $build_dir/${stage}_capacity.csv w]
puts $csv "region,layer,column,row,tracks,[join $causes ,],left,demand,routed"
set totals {}
dict for {region span} $regions {
    lassign $span c0 c1 r0 r1
    set x_low [expr {$c0 * $gcell}]
    set x_high [expr {($c1 + 1) * $gcell}]
    set y_low [expr {$r0 * $gcell}]
    set y_high [expr {($r1 + 1) * $gcell}]
    foreach layer $layers {
        set tech_layer [$tech findLayer $layer]
        # Wide shapes keep a wider spacing on M4 to M6, so each shape takes the spacing of its width.
        set half_width [expr {[$tech_layer getWidth] / 2}]
        set reach [expr {$half_width + [$tech_layer getSpacing 1000000 1000000]}]
        set is_horizontal [dict get $horizontal $layer]
        set layer_tracks [dict get $tracks $layer]

        # Bucket the region's shapes by gcell
        set buckets {}
        foreach shape [dict get $shapes $layer] {
            lassign $shape cause x0 y0 x1 y1
            if {$x1 + $reach <= $x_low || $x0 - $reach >= $x_high || $y1 + $reach <= $y_low || $y0 - $reach >= $y_high} continue
            set a0 [expr {max($c0, ($x0 - $reach) / $gcell)}]
            set a1 [expr {min($c1, ($x1 + $reach) / $gcell)}]
            set b0 [expr {max($r0, ($y0 - $reach) / $gcell)}]
            set b1 [expr {min($r1, ($y1 + $reach) / $gcell)}]
            for {set column $a0} {$column <= $a1} {incr column} {
                for {set row $b0} {$row <= $b1} {incr row} { dict lappend buckets "$column $row" $shape }
            }
        }

        # Bucket the routed wires the same way
        set wire_buckets {}
        foreach wire [dict get $wires $layer] {
            lassign $wire x0 y0 x1 y1
            if {$x1 + $reach <= $x_low || $x0 - $reach >= $x_high || $y1 + $reach <= $y_low || $y0 - $reach >= $y_high} continue
            set a0 [expr {max($c0, ($x0 - $reach) / $gcell)}]
            set a1 [expr {min($c1, ($x1 + $reach) / $gcell)}]
            set b0 [expr {max($r0, ($y0 - $reach) / $gcell)}]
            set b1 [expr {min($r1, ($y1 + $reach) / $gcell)}]
            for {set column $a0} {$column <= $a1} {incr column} {
                for {set row $b0} {$row <= $b1} {incr row} { dict lappend wire_buckets "$column $row" $wire }
            }
        }

        foreach cause [concat tracks $causes left demand edges short through routed] { dict set totals $region $layer $cause 0 }
        set blocked_tracks {}
        set free_tracks {}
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
                dict set blocked_tracks "$column $row" $blocked_here
                dict set free_tracks "$column $row" [expr {[llength $gcell_tracks] - [llength $blocked_here]}]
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
                    foreach span $taken {
                        if {$track > [lindex $span 0] && $track < [lindex $span 1]} { incr used_tracks; break }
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
                # The last gcell of a row or column has no edge of its own inside the region.
                if {($is_horizontal && $column < $c1) || (!$is_horizontal && $row < $r1)} {
                    dict set totals $region $layer edges [expr {[dict get $totals $region $layer edges] + 1}]
                    if {$used > $left} { dict set totals $region $layer short [expr {[dict get $totals $region $layer short] + 1}] }
                }
                puts $csv "$region,$layer,$column,$row,[llength $gcell_tracks],[join [lmap cause $causes {dict get $counts $cause}] ,],$left,$used,$used_tracks"
            }
        }

        # Count the tracks that stay free over one M5 strap pitch along the layer
        # The stacks repeat at that pitch, so a track that a landing cuts anywhere in it carries
        # no wire past the stacks without a jog to another layer.
        for {set column $c0} {$column <= $c1} {incr column} {
            for {set row $r0} {$row <= $r1} {incr row} {
                set cut [dict get $blocked_tracks "$column $row"]
                for {set step 1} {$step < $window} {incr step} {
                    set key [expr {$is_horizontal ? "[expr {$column + $step}] $row" : "$column [expr {$row + $step}]"}]
                    if {[dict exists $blocked_tracks $key]} { lappend cut {*}[dict get $blocked_tracks $key] }
                }
                set cut [lsort -unique $cut]
                set free [expr {[dict get $free_tracks "$column $row"] + [llength [dict get $blocked_tracks "$column $row"]] - [llength $cut]}]
                dict set totals $region $layer through [expr {[dict get $totals $region $layer through] + $free}]
            }
        }
    }
}
close $csv

# Read the tracks that detailed routing took on the same placement, where given
# A global route runs across gcells, so it can count only the tracks that stay free over a strap
# pitch (through), and detailed routing spends routed - demand tracks a gcell inside gcells. The
# router should therefore count through - (routed - demand), and the layer keeps back the rest.
set routed_totals {}
if {[info exists ::env(LANE_CAPACITY_ROUTED)]} {
    set routed_csv $build_dir/$::env(LANE_CAPACITY_ROUTED)_capacity.csv
    if {![file exists $routed_csv]} { stage_fail "no capacity count of the routed stage at $routed_csv" }
    set file [open $routed_csv]
    gets $file header
    if {[lindex [split $header ,] end] ne "routed"} { stage_fail "$routed_csv has no routed column" }
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        dict incr routed_totals "[lindex $fields 0] [lindex $fields 1]" [lindex $fields end]
    }
    close $file
}

# Report per layer: tracks per gcell, what blocks them, what is left, and the router's view
proc keep_back {region layer count edges} {
    if {$::routed || ![dict exists $::routed_totals "$region $layer"]} { return - }
    set left [expr {[dict get $::totals $region $layer through] / double($count)}]
    set spent [expr {[dict get $::routed_totals "$region $layer"] / double($count) - [dict get $::totals $region $layer demand] / double($edges)}]
    set router [expr {[dict get $::router_capacity $region $layer] / double($edges)}]
    if {$router <= 0} { return - }
    return [format %.2f [expr {max(0.0, 1.0 - ($left - $spent) / $router)}]]
}
set report [open $build_dir/${stage}_capacity.txt w]
dict for {region span} $regions {
    lassign $span c0 c1 r0 r1
    set count [expr {($c1 - $c0 + 1) * ($r1 - $r0 + 1)}]
    set header [format "%-6s %7s %s %7s %8s %8s %8s %6s %8s %9s %s" layer tracks [join [lmap cause $causes {format %8s $cause}] " "] left through router demand short routed keep_back "(per gcell; $region, $count gcells)"]
    foreach channel [list stdout $report] { puts $channel "capacity: $region\n$header" }
    foreach layer $layers {
        set edges [dict get $totals $region $layer edges]
        set short [dict get $totals $region $layer short]
        set router -
        set used -
        set short_edges -
        set taken -
        if {!$routed} {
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
close $report
puts "capacity: $build_dir/${stage}_capacity.txt and .csv written"
