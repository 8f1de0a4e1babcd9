# Top spine census

source flow/top_settings.tcl
source flow/lane_procs.tcl
source flow/top_procs.tcl
source flow/census_procs.tcl
set_thread_count $threads

# Classes in report order, and how sources map to them
set census_classes {
    ingress descriptor ring BIST scan {test controls} clock reset {counters/registers} arbiter spare other
}
set census_rules [dict create registers {
    spare_*                       spare
    u_core_reset.*                reset
    u_ring_reset.*                reset
    u_station.u_core_reset_sync.* reset
    u_ingress*                    ingress
    u_arbiter.*                   arbiter
    u_counters.*                  {counters/registers}
    u_regs.*                      {counters/registers}
    u_bist_seq.*                  BIST
    u_ring_root.*                 ring
    u_station.*                   ring
} ports {
    s*_axis_*   ingress
    m_axis_*    arbiter
    ring_req_*  ring
    ring_rsp_*  ring
    test_mode   {test controls}
    mbist_mode  {test controls}
    scan_*      scan
    rst_n       reset
    ring_rst_n  reset
    clk         clock
    ring_clk    clock
} blocks [list \
    $lane_master/in_tready ingress \
    $lane_master/desc_* descriptor \
    $lane_master/ring_out_* ring \
    $lane_master/bist_* BIST \
    $lane_master/scan_out* scan \
] block_loads {}]
set census_clock_pins {clk ring_clk}
set strap_layer M7
set under_layers {M2 M3 M4 M5 M6}

# Read the stage
set stage [expr {[info exists ::env(TOP_CENSUS_STAGE)] ? $::env(TOP_CENSUS_STAGE) : "7_eco"}]
if {![file exists $build_dir/$stage.odb]} { stage_fail "no database at $build_dir/$stage.odb" }
read_kit
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find the spine between the north and the south lanes
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_low [$die yMin]
set spine_high [$die yMax]
set lanes [lane_instances]
if {[llength $lanes] != 4} { stage_fail "expected 4 lanes, found [llength $lanes]" }
foreach lane $lanes {
    set box [$lane getBBox]
    if {[$box yMax] <= $middle_y} { set spine_low [expr {max($spine_low, [$box yMax])}] }
    if {[$box yMin] >= $middle_y} { set spine_high [expr {min($spine_high, [$box yMin])}] }
}
if {$spine_low >= $spine_high || $spine_low == [$die yMin] || $spine_high == [$die yMax]} { stage_fail "no spine between the lanes" }
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
puts [format "census: %s, spine from y %.3f to %.3f um, middle at x %.3f um" $stage \
    [expr {$spine_low / double($dbu)}] [expr {$spine_high / double($dbu)}] [expr {$middle_x / double($dbu)}]]

# Find the straps that stand over the spine
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer || [$box getWireShapeType] ne "STRIPE"} continue
            if {[$box yMax] <= $spine_low || [$box yMin] >= $spine_high} continue
            dict set straps [expr {([$box xMin] + [$box xMax]) / 2}] $net_name
        }
    }
}
if {![dict size $straps]} { stage_fail "no $strap_layer straps over the spine" }
set strap_xs [lsort -integer [dict keys $straps]]
puts "census: [llength $strap_xs] $strap_layer straps over the spine"

# Decide the method: routed wires or the pins of a placement
set routed 0
set unrouted 0
set nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend nets $net
    if {[$net getWire] ne "NULL"} { incr routed } else { incr unrouted }
}
if {$routed && $unrouted} { stage_fail "$routed nets are routed and $unrouted are not" }
set method [expr {$routed ? "routed wires, a net crosses where a wire segment crosses the line" : "pin estimate, a net crosses where it has pins on both sides of the line and its pins span part of the spine"}]
puts "census: [llength $nets] nets, method: $method"

# Count the nets that cross the middle and pass under each strap
# The estimate takes a net across a line where its pins lie on both sides of it and its pin box
# overlaps the spine's rows.
set counts {}
proc count {key} { return [expr {[dict exists $::counts $key] ? [dict get $::counts $key] : 0}] }
set middle_cut [list vertical $middle_x $spine_low $spine_high]
set strap_layer_counts {}
foreach net $nets {
    set pins [census_pins $net]
    set low [$die yMax]
    set high [$die yMin]
    set west [$die xMax]
    set east [$die xMin]
    foreach pin $pins {
        lassign $pin x y
        set low [expr {min($low, $y)}]
        set high [expr {max($high, $y)}]
        set west [expr {min($west, $x)}]
        set east [expr {max($east, $x)}]
    }
    set crossed {}
    if {$routed} {
        set segments {}
        foreach segment [census_segments $net] {
            lassign $segment layer x0 y0 x1 y1
            if {$y0 == $y1 && $y0 >= $spine_low && $y0 <= $spine_high} { lappend segments $segment }
        }
        if {![llength $segments]} continue
        if {[census_wire_crosses $segments $middle_cut]} { lappend crossed middle }
        foreach strap_x $strap_xs {
            foreach layer $under_layers {
                if {[census_wire_crosses $segments [list vertical $strap_x $spine_low $spine_high] $layer]} {
                    dict incr strap_layer_counts "$strap_x $layer"
                    if {"strap $strap_x" ni $crossed} { lappend crossed "strap $strap_x" }
                }
            }
        }
    } else {
        if {$high < $spine_low || $low > $spine_high} continue
        if {$west < $middle_x && $east > $middle_x} { lappend crossed middle }
        foreach strap_x $strap_xs {
            if {$west < $strap_x && $east > $strap_x} { lappend crossed "strap $strap_x" }
        }
    }
    if {![llength $crossed]} continue
    lassign [census_net_class $net] class mixed
    foreach name $crossed {
        set cut [expr {$name eq "middle" ? $middle_cut : [list vertical [lindex $name 1] $spine_low $spine_high]}]
        set line_class $class
        if {$class ni {scan clock} && [census_scan_crossing $pins $cut]} {
            set line_class scan
            dict incr counts "$name scan_branch"
        }
        dict incr counts "$name $line_class"
        dict incr counts "$name $line_class side[census_driver_side $pins $cut]"
        dict incr counts "$name total"
        if {$mixed} { dict incr counts "$name mixed" }
    }
}
if {![count "middle total"]} { stage_fail "no net crosses the middle of the spine" }
puts "census: [count {middle total}] nets cross the middle"

# Count the free tracks under each strap
# A track is blocked where a supply shape on its layer, widened by the layer's spacing and half
# a wire, covers the strap's centre line.
set horizontal_layers {}
foreach layer $under_layers {
    if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} { lappend horizontal_layers $layer }
}
set supply_shapes {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lassign [$box getViaXY] vx vy
                foreach part [$via getBoxes] {
                    set layer [[$part getTechLayer] getName]
                    if {$layer ni $horizontal_layers} continue
                    dict lappend supply_shapes $layer [list [expr {$vx + [$part xMin]}] [expr {$vy + [$part yMin]}] \
                        [expr {$vx + [$part xMax]}] [expr {$vy + [$part yMax]}]]
                }
            } elseif {[[$box getTechLayer] getName] in $horizontal_layers} {
                dict lappend supply_shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set free_tracks {}
foreach layer $horizontal_layers {
    set tech_layer [$tech findLayer $layer]
    set reach [expr {[$tech_layer getWidth] / 2 + [$tech_layer getSpacing]}]
    set grid [$block findTrackGrid $tech_layer]
    if {$grid eq "NULL"} { stage_fail "no tracks on $layer" }
    set tracks {}
    foreach y [$grid getGridY] {
        if {$y > $spine_low && $y < $spine_high} { lappend tracks $y }
    }
    set layer_shapes [expr {[dict exists $supply_shapes $layer] ? [dict get $supply_shapes $layer] : {}}]
    foreach strap_x $strap_xs {
        set spans {}
        foreach shape $layer_shapes {
            lassign $shape x0 y0 x1 y1
            if {$x0 - $reach <= $strap_x && $strap_x <= $x1 + $reach} { lappend spans [list [expr {$y0 - $reach}] [expr {$y1 + $reach}]] }
        }
        set free 0
        foreach track $tracks {
            set blocked 0
            foreach span $spans {
                if {[lindex $span 0] < $track && $track < [lindex $span 1]} { set blocked 1; break }
            }
            if {!$blocked} { incr free }
        }
        dict set free_tracks "$strap_x $layer" $free
    }
}

# Write the tables
set middle_rows [list {class nets W>E/E>W}]
foreach class $census_classes {
    lappend middle_rows [list $class [count "middle $class"] [format %d/%d [count "middle $class side0"] [count "middle $class side1"]]]
}
lappend middle_rows [list total [count "middle total"] {}]
lappend middle_rows [list {  mixed sources} [count "middle mixed"] {}]
lappend middle_rows [list {  scan branch only} [count "middle scan_branch"] {}]

set short_names [dict create ingress ingr descriptor desc ring ring BIST bist scan scan {test controls} test clock clk reset rst {counters/registers} regs arbiter arb spare spare other other]
set strap_header [concat {x_um net} [lmap class $census_classes { dict get $short_names $class }] total]
if {$routed} { lappend strap_header {*}[lmap layer $under_layers { string cat $layer " used" }] }
lappend strap_header {*}[lmap layer $horizontal_layers { string cat $layer " free" }]
set strap_rows [list $strap_header]
foreach strap_x $strap_xs {
    set row [list [format %.3f [expr {$strap_x / double($dbu)}]] [dict get $straps $strap_x]]
    foreach class $census_classes { lappend row [count "strap $strap_x $class"] }
    lappend row [count "strap $strap_x total"]
    if {$routed} {
        foreach layer $under_layers {
            lappend row [expr {[dict exists $strap_layer_counts "$strap_x $layer"] ? [dict get $strap_layer_counts "$strap_x $layer"] : 0}]
        }
    }
    foreach layer $horizontal_layers { lappend row [dict get $free_tracks "$strap_x $layer"] }
    lappend strap_rows $row
}

set report_file $build_dir/${stage}_census.txt
set report [open $report_file w]
puts $report "# generated by flow/top_census.tcl from $build_dir/$stage.odb"
puts $report "stage: $stage"
puts $report "method: $method"
puts $report "classes: clock where a clock pin loads the net, scan where scan inputs are its only loads, else the majority class of the registers, ports and lane pins behind it (a tie goes to the class listed first); a net crosses as scan where only its scan branch crosses"
puts $report [format "spine: y %.3f to %.3f um; middle line x %.3f um; %d %s straps over the spine" \
    [expr {$spine_low / double($dbu)}] [expr {$spine_high / double($dbu)}] [expr {$middle_x / double($dbu)}] [llength $strap_xs] $strap_layer]
puts $report "\nNets crossing the middle of the spine (direction: driver west/east of the line)\n"
puts $report [census_table $middle_rows]
puts $report "\nNets passing under each strap on [lindex $under_layers 0] to [lindex $under_layers end] within the spine, by class;"
puts $report "used counts the nets on each layer, free the tracks of each horizontal layer that no supply shape blocks at the strap's centre\n"
puts $report [census_table $strap_rows]
close $report
set report [open $report_file]
puts [read $report]
close $report
puts "census: $report_file written"
