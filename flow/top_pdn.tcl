# Top power grid

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails and the M5 and M6 straps serve the spine, and the lanes' obstructions keep them off
# the lanes. M7 straps stand over the spine and the channel, M8 and M9 over the whole strip.
# Eight M9 straps to a bump pitch put each pad over three straps of its own net.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m9_strap_pitch [expr {$bump_pitch / 8}]
set m9_strap_spacing [expr {$m9_strap_pitch / 2 - $m9_strap_width}]
set m9_strap_offset [expr {fmod($die_width / 2 - $m9_strap_pitch / 4, $m9_strap_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m7_strap_pitch -offset $m7_strap_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
    -pitch $m8_strap_pitch -offset $m8_strap_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing \
    -pitch $m9_strap_pitch -offset $m9_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Lane grid
# Pairs of M7 straps land on the lanes' M6 supply pins. Sign-off joins a lane's current to
# the middle and to both ends of each pin, so a pair stands at each end of the lane and one
# on either side of its middle, with the other pairs evenly between them. An offset places
# a strap's centre, but pdngen bounds it as if it were the strap's edge, so the pair at the
# east end stops half a strap short of the lane's edge.
set lane_middle [expr {$lane_width / 2}]
set lane_m7_pitch [expr {$lane_middle / $lane_m7_divisions}]
set lane_m7_pair [expr {2 * $m7_strap_width + $lane_m7_spacing}]
set first [expr {$lane_middle - ($lane_m7_divisions - 1) * $lane_m7_pitch - ($lane_m7_spacing + $m7_strap_width) / 2}]
define_pdn_grid -name lanes -macro -cells $lane_master -halo $lane_halo
add_pdn_stripe -grid lanes -layer M7 -width $m7_strap_width -spacing $lane_m7_spacing \
    -pitch $lane_m7_pitch -offset $first -number_of_straps [expr {2 * $lane_m7_divisions - 1}]
add_pdn_stripe -grid lanes -layer M7 -width $m7_strap_width -spacing $lane_m7_spacing \
    -pitch $lane_m7_pitch -offset [expr {$m7_strap_width / 2}] -number_of_straps 1
add_pdn_stripe -grid lanes -layer M7 -width $m7_strap_width -spacing $lane_m7_spacing \
    -pitch $lane_m7_pitch -offset [expr {$lane_width - $lane_m7_pair}] \
    -number_of_straps 1 -nets {VSS VDD}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid lanes -layers {M7 M8}

pdngen

# Move the spine's M5 straps off the lanes' port pins
# Laid out from the die's edge, the straps stood on the M5 tracks of 26 pins of each mirrored
# east lane and 9 of each west lane, whose nets then had to leave the pin within the keep-out,
# beside the straps' stacks. Each half of the spine shifts its straps, with their stacks, by
# the least step that keeps every pin clear of them.
set die_box [$block getDieArea]
set spine_low 0
set spine_high [$die_box yMax]
foreach inst [lane_instances] {
    set box [$inst getBBox]
    if {[$box yMin] > [$die_box yMax] / 2} {
        set spine_high [expr {min($spine_high, [$box yMin])}]
    } else {
        set spine_low [expr {max($spine_low, [$box yMax])}]
    }
}
set middle_x [expr {[$die_box xMax] / 2}]
set m4 [[ord::get_db_tech] findLayer M4]
set m5 [[ord::get_db_tech] findLayer M5]

# Find each pin's keep-out: its own M5 track and its landing on M4, each one spacing away
set pin_via [[ord::get_db_tech] findVia VIA45]
if {$pin_via eq "NULL"} { stage_fail "no VIA45 in the technology" }
set pin_reach {}
foreach box [$pin_via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ni [list $m4 $m5]} continue
    dict set pin_reach [$layer getName] [expr {[$box xMax] + [$layer getSpacing]}]
}
if {[dict size $pin_reach] != 2} { stage_fail "VIA45 has no landing on M4 or M5" }
set pins {west {} east {}}
foreach inst [lane_instances] {
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[$geometry getTechLayer] ne $m5} continue
                set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
                $transform apply $rect
                set half [expr {[$rect xCenter] < $middle_x ? "west" : "east"}]
                dict lappend pins $half [$rect xCenter]
            }
        }
    }
}

# Collect the straps that lie wholly in the spine as VSS and VDD pairs
set straps {west {} east {}}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box getWireShapeType] ne "STRIPE"} continue
            if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} continue
            set half [expr {[$box xMax] < $middle_x ? "west" : "east"}]
            dict lappend straps $half [list $swire [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
}
set pair_gap [expr {round($m5_strap_spacing * $dbu)}]
set pairs {west {} east {}}
foreach half {west east} {
    set sorted [lsort -integer -index 1 [dict get $straps $half]]
    for {set index 0} {$index < [llength $sorted]} {incr index} {
        set strap [lindex $sorted $index]
        set next [lindex $sorted [expr {$index + 1}]]
        if {[llength $next] && [lindex $next 1] - [lindex $strap 2] == $pair_gap} {
            dict lappend pairs $half [list $strap $next]
            incr index
        } else {
            dict lappend pairs $half [list $strap]
        }
    }
}

# Take the stacks and patches on a strap with it
proc strap_shapes {strap} {
    lassign $strap swire x0 x1 y0 y1
    set shapes {}
    foreach box [$swire getWires] {
        if {[$box yMin] < $y0 - 1 || [$box yMax] > $y1 + 1} continue
        if {[$box isVia]} {
            lassign [$box getViaXY] x y
            if {$x <= $x0 || $x >= $x1} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {[[$via getBottomLayer] getRoutingLevel] < 2 || [[$via getTopLayer] getRoutingLevel] > 6} continue
        } elseif {[$box xMin] < $x0 || [$box xMax] > $x1} {
            continue
        }
        lappend shapes $box
    }
    return $shapes
}

# Reduce a pair's shapes to their spans on M4 and M5
proc pair_spans {pair} {
    set spans {}
    foreach strap $pair {
        foreach box [strap_shapes $strap] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lassign [$box getViaXY] x y
                set parts [lmap part [$via getBoxes] { list [$part getTechLayer] [expr {$x + [$part xMin]}] [expr {$x + [$part xMax]}] }]
            } else {
                set parts [list [list [$box getTechLayer] [$box xMin] [$box xMax]]]
            }
            foreach part $parts {
                lassign $part layer x0 x1
                if {$layer eq "NULL" || ![dict exists $::pin_reach [$layer getName]]} continue
                lappend spans [list [dict get $::pin_reach [$layer getName]] $x0 $x1]
            }
        }
    }
    return [lsort -unique $spans]
}

# Measure the least room left between a shifted pair and the pins near it
proc pair_clearance {spans shift pin_xs} {
    set clearance 1e9
    foreach span $spans {
        lassign $span reach x0 x1
        foreach pin_x $pin_xs {
            set clearance [expr {min($clearance, max($x0 + $shift - $pin_x, $pin_x - $x1 - $shift) - $reach)}]
        }
    }
    return $clearance
}

# Find each half's shift and each pair's trim around it
# A common shift keeps the straps' pitch. The pins stand every third M5 track with gaps only
# at the lane's own straps, whose places fall on the track grid unevenly, so each pair near
# the pins may then trim its place by less than two tracks to sit inside its gap.
set step [expr {round(0.004 * $dbu)}]
set max_shift [expr {round($m5_strap_pitch * $dbu / 2)}]
set max_trim [expr {round(0.08 * $dbu)}]
set pair_shift {}
foreach half {west east} {
    set pin_xs [dict get $pins $half]
    if {![llength $pin_xs]} { stage_fail "no lane pin on M5 in the $half half" }
    set window [list [tcl::mathfunc::min {*}$pin_xs] [tcl::mathfunc::max {*}$pin_xs]]
    set near {}
    foreach pair [dict get $pairs $half] {
        set x0 [lindex $pair 0 1]
        set x1 [lindex $pair end 2]
        if {$x1 + $max_shift + $max_trim < [lindex $window 0] - $max_shift || $x0 - $max_shift - $max_trim > [lindex $window 1] + $max_shift} continue
        set close {}
        foreach pin_x $pin_xs {
            if {$pin_x > $x0 - 2 * $max_shift && $pin_x < $x1 + 2 * $max_shift} { lappend close $pin_x }
        }
        lappend near [list $pair [pair_spans $pair] $close]
    }
    set chosen {}
    for {set size 0} {$size <= $max_shift && ![llength $chosen]} {incr size $step} {
        foreach shift [lsort -unique [list $size [expr {-$size}]]] {
            set trims {}
            foreach item $near {
                lassign $item pair spans close
                set found ""
                for {set trim 0} {$trim <= $max_trim && $found eq ""} {incr trim $step} {
                    foreach candidate [lsort -unique [list $trim [expr {-$trim}]]] {
                        if {[pair_clearance $spans [expr {$shift + $candidate}] $close] >= 0} { set found $candidate; break }
                    }
                }
                if {$found eq ""} break
                lappend trims $found
            }
            if {[llength $trims] == [llength $near]} { set chosen [list $shift $trims]; break }
        }
    }
    if {![llength $chosen]} { stage_fail "no shift within half a strap pitch clears the $half lanes' pins of the spine's M5 straps" }
    lassign $chosen shift trims
    foreach pair [dict get $pairs $half] { dict set pair_shift $pair $shift }
    foreach item $near trim $trims { dict set pair_shift [lindex $item 0] [expr {$shift + $trim}] }
    puts [format "grid: %s spine straps shifted by %.3f um, %d pairs near %d pins in x %.3f to %.3f um trimmed by up to %.3f um" \
        $half [expr {$shift / double($dbu)}] [llength $near] [llength $pin_xs] \
        [expr {[lindex $window 0] / double($dbu)}] [expr {[lindex $window 1] / double($dbu)}] \
        [expr {[tcl::mathfunc::max 0 {*}[lmap trim $trims { expr {abs($trim)} }]] / double($dbu)}]]
}

# Shift the straps with their stacks
dict for {pair shift} $pair_shift {
    if {$shift == 0} continue
    foreach strap $pair {
        set swire [lindex $strap 0]
        foreach box [strap_shapes $strap] {
            set type [$box getWireShapeType]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lassign [$box getViaXY] x y
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $via [expr {$x + $shift}] $y $type
            } else {
                lassign [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] layer x0 y0 x1 y1
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1 $type
            }
        }
    }
}

# Join each spine strap to every second rail of its net, the next strap to the others
# A stack's landings take about 30% of the M4 tracks across the spine at every strap, where
# detailed routing used 169 of the 177 left (run T31). Each rail is then joined every two
# strap pitches.
set m3_level [[[ord::get_db_tech] findLayer M3] getRoutingLevel]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set net_straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box getWireShapeType] ne "STRIPE"} continue
            if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} continue
            lappend net_straps [list $swire [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
    set removed 0
    set index 0
    foreach strap [lsort -integer -index 1 $net_straps] {
        set rows {}
        foreach box [strap_shapes $strap] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                if {[[$via getTopLayer] getRoutingLevel] > 5} continue
                set y [lindex [$box getViaXY] 1]
            } else {
                if {[[$box getTechLayer] getRoutingLevel] > 4 || [[$box getTechLayer] getRoutingLevel] < $m3_level} continue
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            dict lappend rows $y $box
        }
        set row 0
        foreach y [lsort -integer [dict keys $rows]] {
            if {($row + $index) % 2} {
                foreach box [dict get $rows $y] { odb::dbSBox_destroy $box }
                incr removed
            }
            incr row
        }
        incr index
    }
    puts "grid: $net_name spine straps joined to every second rail, $removed stacks of $index straps left out"
}

# Check the spacing between the spine's straps after the shift
foreach half {west east} {
    set edges {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box yMax] <= $spine_low || [$box yMin] >= $spine_high} continue
                if {($half eq "west") != ([$box xMax] < $middle_x)} continue
                lappend edges [list [$box xMin] [$box xMax] [$box getWidth]]
            }
        }
    }
    set edges [lsort -integer -index 0 [lsort -unique $edges]]
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set needed [$m5 getSpacing [expr {max([lindex $left 2], [lindex $right 2])}] [expr {$spine_high - $spine_low}]]
        if {[lindex $right 0] < [lindex $left 1]} continue
        if {[lindex $right 0] - [lindex $left 1] < $needed} {
            stage_fail [format "M5 straps %.3f um apart at x %.3f um in the spine, %.3f needed" \
                [expr {([lindex $right 0] - [lindex $left 1]) / double($dbu)}] [expr {[lindex $left 1] / double($dbu)}] [expr {$needed / double($dbu)}]]
        }
    }
}

# Place the bumps
# Both nets' bumps stand in columns a bump pitch apart about the middle of the strip, so
# that a column is near the inner ends of all four lanes. The nets take turns every half
# pitch down a column, and only rows whose pads lie wholly inside the strip are used.
set pad_half [expr {$pad_size / 2}]
set bumps {}
foreach net_name {VDD VSS} shift [list [expr {$bump_pitch / 4}] [expr {-$bump_pitch / 4}]] {
    set y [expr {$die_height / 2 + $shift}]
    while {$y - $bump_pitch >= $pad_half} { set y [expr {$y - $bump_pitch}] }
    for {} {$y + $pad_half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
        set x [expr {$die_width / 2}]
        while {$x - $bump_pitch >= $pad_half} { set x [expr {$x - $bump_pitch}] }
        for {} {$x + $pad_half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
            lappend bumps [list $net_name $x $y]
        }
    }
}

# Draw a pad on M9 under each bump
# A pad is its net's M9 straps across the pad, joined by three bars. The other net's straps
# and their vias stop a strap spacing short of it.
proc cut_m9 {net x0 y0 x1 y1} {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                if {[[$via getTopLayer] getName] eq "M9"} { odb::dbSBox_destroy $box }
                continue
            }
            if {[[$box getTechLayer] getName] ne "M9"} continue
            set layer [$box getTechLayer]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] a0 b0 a1 b1
            odb::dbSBox_destroy $box
            if {$y0 > $b0} { odb::dbSBox_create $swire $layer $a0 $b0 $a1 $y0 STRIPE }
            if {$y1 < $b1} { odb::dbSBox_create $swire $layer $a0 $y1 $a1 $b1 STRIPE }
        }
    }
}
set m9 [[ord::get_db_tech] findLayer M9]
set bar [expr {round($m9_strap_width * $dbu)}]
set clearance [expr {round($m9_strap_spacing * $dbu)}]
set sources {VDD {} VSS {}}
foreach bump $bumps {
    lassign $bump net_name x y
    set net [$block findNet $net_name]
    lassign [lmap value [list [expr {$x - $pad_half}] [expr {$y - $pad_half}] [expr {$x + $pad_half}] [expr {$y + $pad_half}]] \
        { expr {round($value * $dbu)} }] x0 y0 x1 y1
    cut_m9 [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]] $x0 [expr {$y0 - $clearance}] $x1 [expr {$y1 + $clearance}]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} continue
            if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
            lappend straps [list [$box xMin] [$box xMax]]
        }
    }
    set straps [lsort -unique $straps]
    if {[llength $straps] < 2} { stage_fail "the $net_name pad at $x $y covers [llength $straps] of its M9 straps" }
    set left [tcl::mathfunc::min {*}[lmap strap $straps { lindex $strap 0 }]]
    set right [tcl::mathfunc::max {*}[lmap strap $straps { lindex $strap 1 }]]
    set middle [expr {($y0 + $y1) / 2}]
    foreach bottom [list $y0 [expr {$middle - $bar / 2}] [expr {$y1 - $bar}]] {
        odb::dbSBox_create [lindex [$net getSWires] 0] $m9 $left $bottom $right [expr {$bottom + $bar}] STRIPE
        foreach strap $straps {
            dict lappend sources $net_name [list [expr {([lindex $strap 0] + [lindex $strap 1]) / 2.0 / $dbu}] \
                [expr {($bottom + $bar / 2.0) / $dbu}]]
        }
    }
}

# Make the M9 shapes the supply pins
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [lindex [$net getBTerms] 0]
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} continue
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $bpin setPlacementStatus FIRM
        }
    }
}

# Record the bumps
# Sign-off feeds each net at the points where the bars cross the pad's straps.
set file [open $build_dir/power_sources.toml w]
puts $file "# Generated by flow/top_pdn.tcl: the points of the top's VDD and VSS pads on M9"
puts $file "\[power\]"
dict for {net_name points} $sources {
    puts $file "sources.$net_name = \[[join [lmap point $points { format {["M9", %.3f, %.3f]} {*}$point }] {, }]\]"
    puts "bumps: $net_name [llength [lsearch -all -index 0 $bumps $net_name]] pads of $pad_size um, [llength $points] points"
}
close $file

# Estimate the drop at the bumps
# The lanes draw the power given in the settings. The top's own cells, about 3% of the
# strip's power, are not placed yet. This solver spreads a lane's current along its pins,
# where sign-off takes it at their middles and ends, so sign-off reads a higher drop.
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach inst [lane_instances] { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$lane_power_mw * 1e-3}] }
foreach net_name {VDD VSS} level [list $supply_voltage 0.0] {
    set file [open $build_dir/${net_name}_sources.csv w]
    foreach point [dict get $sources $net_name] { puts $file [format "%.3f, %.3f, %s, %s" {*}$point $m9_strap_width $level] }
    close $file
    analyze_power_grid -net $net_name -vsrc $build_dir/${net_name}_sources.csv -voltage_file $build_dir/${net_name}_drop.csv
    set file [open $build_dir/${net_name}_drop.csv]
    set worst 0.0
    foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
        set worst [expr {max($worst, abs([lindex [split $line ,] end] - $level))}]
    }
    close $file
    puts [format "drop: %s %.2f mV at worst, %.2f%% of the supply, lanes at %.1f mW" \
        $net_name [expr {$worst * 1e3}] [expr {100 * $worst / $supply_voltage}] $lane_power_mw]
}
