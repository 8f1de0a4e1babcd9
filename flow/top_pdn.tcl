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
