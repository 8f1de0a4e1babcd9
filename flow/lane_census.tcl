# Lane band census

source flow/lane_settings.tcl
source flow/lane_procs.tcl
source flow/census_procs.tcl
set_thread_count $threads

# Cuts through the band's east part, in um
# Each x cut runs from the die's bottom up to the gear row's lower edge, and the edge cut runs
# along that edge from its start to the east end of the band. The x cuts take in the empty row
# under the core, since the router runs wires there too.
set census_cuts {140 150 160 168}
set census_edge_start 140
if {[info exists ::env(LANE_CENSUS_CUTS)]} { set census_cuts $::env(LANE_CENSUS_CUTS) }

# Classes in report order, and how sources and loads map to them
set census_classes {
    {prefix sums and carries} hashes state masks {ingress beat} BIST ring scan clock reset
    descriptor {gear read data/capture} {gear address/write data} spare other
}
set census_rules [dict create registers {
    spare_*                     spare
    core_reset_n*               reset
    ring_reset_n*               reset
    u_station.u_core_reset_sync.* reset
    u_prefix.*                  {prefix sums and carries}
    u_hash.g_hash*              hashes
    u_hash.state*               state
    u_regs.mask_*               masks
    u_regs.gear_*               {gear address/write data}
    gear_capture*               {gear read data/capture}
    in_*                        {ingress beat}
    beat_*                      {ingress beat}
    u_bist.*                    BIST
    bist_start_q*               BIST
    u_station.*                 ring
    ring_in_*                   ring
    u_resolve.*                 descriptor
    u_queue.*                   descriptor
    desc_ready_q*               descriptor
} ports {
    in_t*       {ingress beat}
    desc_*      descriptor
    ring_in_*   ring
    ring_out_*  ring
    bist_*      BIST
    mbist_mode  BIST
    test_mode   BIST
    scan_*      scan
    rst_n       reset
    ring_rst_n  reset
    clk         clock
    ring_clk    clock
} blocks [list \
    $gear_master/* {gear read data/capture} \
    $fifo_master/* descriptor \
] block_loads [list \
    $gear_master/* {gear address/write data} \
]]
set census_clock_pins $macro_clock_pins

# Read the stage
set stage [expr {[info exists ::env(LANE_CENSUS_STAGE)] ? $::env(LANE_CENSUS_STAGE) : "7_eco"}]
if {![file exists $build_dir/$stage.odb]} { stage_fail "no database at $build_dir/$stage.odb" }
read_kit
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find the gear row and the band under it
set gear_boxes {}
set fifo_found 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $gear_master} { lappend gear_boxes [$inst getBBox] }
    if {$name eq $fifo_master} { set fifo_found 1 }
}
if {[llength $gear_boxes] != 8 || !$fifo_found} { stage_fail "expected 8 $gear_master and one $fifo_master, found [llength $gear_boxes] and $fifo_found" }
set edge [tcl::mathfunc::min {*}[lmap box $gear_boxes { $box yMin }]]
set band_east [tcl::mathfunc::max {*}[lmap box $gear_boxes { $box xMax }]]
puts [format "census: %s, band from y %.3f to %.3f um, east end at x %.3f um" $stage \
    [expr {[$die yMin] / double($dbu)}] [expr {$edge / double($dbu)}] [expr {$band_east / double($dbu)}]]

# Check the cuts and build them in database units
set cuts {}
foreach x $census_cuts {
    if {![string is double -strict $x]} { stage_fail "cut '$x' is not a number" }
    set at [expr {round($x * $dbu)}]
    if {$at <= [$die xMin] || $at >= [$die xMax]} { stage_fail "cut x = $x um lies outside the die" }
    lappend cuts "x=$x" [list vertical $at [$die yMin] $edge]
}
set edge_start [expr {round($census_edge_start * $dbu)}]
if {$edge_start <= [$die xMin] || $edge_start >= $band_east} { stage_fail "edge cut start x = $census_edge_start um lies outside the band" }
lappend cuts edge [list horizontal $edge $edge_start $band_east]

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
set method [expr {$routed ? "routed wires, a net crosses where a wire segment on any layer crosses the cut" : "pin estimate, a net crosses where it has pins on both sides of the cut and reaches into the band"}]
puts "census: [llength $nets] nets, method: $method"

# Count the nets that cross each cut
# The estimate takes a net across an x cut where its pins lie on both sides and its lowest pin
# lies below the edge, and across the edge where its pins lie on both sides of it and one above
# it stands between the edge cut's ends.
set counts {}
proc count {key} { return [expr {[dict exists $::counts $key] ? [dict get $::counts $key] : 0}] }
foreach net $nets {
    set pins [census_pins $net]
    if {$routed} { set segments [census_segments $net] }
    foreach {name cut} $cuts {
        lassign $cut axis at low high
        if {$routed} {
            if {![census_wire_crosses $segments $cut]} continue
        } else {
            set sides {}
            set lowest [$die yMax]
            set upper_in_span 0
            foreach pin $pins {
                lassign $pin x y
                dict set sides [census_side $cut $x $y] 1
                if {$y < $lowest} { set lowest $y }
                if {$axis eq "horizontal" && $y > $at && $x >= $low && $x <= $high} { set upper_in_span 1 }
            }
            if {[dict size $sides] < 2} continue
            if {$axis eq "vertical" && $lowest >= $high} continue
            if {$axis eq "horizontal" && !$upper_in_span} continue
        }
        lassign [census_net_class $net] class mixed
        if {$class ni {scan clock} && [census_scan_crossing $pins $cut]} {
            set class scan
            dict incr counts "$name scan_branch"
        }
        dict incr counts "$name $class"
        dict incr counts "$name $class side[census_driver_side $pins $cut]"
        dict incr counts "$name total"
        set kind [census_driver_kind $net]
        dict incr counts "$name $kind"
        dict incr counts "$name $class $kind"
        if {$mixed} { dict incr counts "$name mixed" }
        lappend crossers($name) $net
    }
}

# Stop where a cut meets no net
foreach {name cut} $cuts {
    if {![count "$name total"]} { stage_fail "no net crosses cut $name" }
}
puts "census: [join [lmap {name cut} $cuts { string cat $name " " [count "$name total"] }] {, }] nets cross"

# Count the cells in the band's east part by class
set cells {}
set physical {0 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] > $edge} continue
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$middle < $edge_start || $middle > $band_east} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getName] in $physical_only_masters} {
        lset physical 0 [expr {[lindex $physical 0] + 1}]
        lset physical 1 [expr {[lindex $physical 1] + $area}]
        continue
    }
    if {[census_sequential $master] || [string match spare_* [$inst getName]]} {
        set class [census_match [$inst getName] [dict get $census_rules registers]]
    } else {
        set class other
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set class [lindex [census_net_class [$iterm getNet]] 0] }
        }
    }
    dict incr cells "$class count"
    dict set cells "$class area" [expr {([dict exists $cells "$class area"] ? [dict get $cells "$class area"] : 0.0) + $area}]
}

# Name the sources behind the other class
set other_sources {}
foreach {name cut} $cuts {
    if {![info exists crossers($name)]} continue
    foreach net $crossers($name) {
        if {[lindex [census_net_class $net] 0] ne "other"} continue
        dict for {source class} [census_sources $net] {
            regsub -all {\\?\[[0-9]+\\?\]|\$.*$} [string map {\\ {}} $source] {} group
            dict set other_sources $group 1
        }
    }
}

# Write the tables
set names [dict keys $cuts]
set crossing_rows [list [concat class $names]]
set direction_rows [list [concat class [lmap name $names { expr {$name eq "edge" ? "edge S>N/N>S" : "$name W>E/E>W"} }]]]
foreach class $census_classes {
    lappend crossing_rows [concat [list $class] [lmap name $names { count "$name $class" }]]
    lappend direction_rows [concat [list $class] [lmap name $names { format %d/%d [count "$name $class side0"] [count "$name $class side1"] }]]
}
lappend crossing_rows [concat total [lmap name $names { count "$name total" }]]
foreach {label key} {{driven by a register} register {driven by a memory} memory {driven by logic} logic \
    {driven by a port} port {mixed sources} mixed {scan branch only} scan_branch} {
    lappend crossing_rows [concat [list "  $label"] [lmap name $names { count "$name $key" }]]
}
set kind_rows [list [concat class [lmap name $names { string cat $name " reg/mem/logic" }]]]
foreach class $census_classes {
    lappend kind_rows [concat [list $class] [lmap name $names {
        format %d/%d/%d [count "$name $class register"] [count "$name $class memory"] [count "$name $class logic"]
    }]]
}
set cell_rows [list {class cells area_um2}]
set cell_total 0
set area_total 0.0
foreach class $census_classes {
    if {![dict exists $cells "$class count"]} continue
    lappend cell_rows [list $class [dict get $cells "$class count"] [format %.2f [dict get $cells "$class area"]]]
    incr cell_total [dict get $cells "$class count"]
    set area_total [expr {$area_total + [dict get $cells "$class area"]}]
}
lappend cell_rows [list total $cell_total [format %.2f $area_total]]
lappend cell_rows [list {taps and fillers} [lindex $physical 0] [format %.2f [lindex $physical 1]]]

set report_file $build_dir/${stage}_census.txt
set report [open $report_file w]
puts $report "# generated by flow/lane_census.tcl from $build_dir/$stage.odb"
puts $report "stage: $stage"
puts $report "method: $method"
puts $report "classes: clock where a clock pin loads the net, scan where scan inputs are its only loads, gear address/write data where a gear memory input loads it, else the majority class of the registers, ports and memories behind it (a tie goes to the class listed first); a net crosses as scan where only its scan branch crosses"
puts $report [format "band: y %.3f to %.3f um, east end x %.3f um; edge cut x %.3f to %.3f um" \
    [expr {[$die yMin] / double($dbu)}] [expr {$edge / double($dbu)}] [expr {$band_east / double($dbu)}] \
    [expr {$edge_start / double($dbu)}] [expr {$band_east / double($dbu)}]]
puts $report "\nNets crossing each cut\n"
puts $report [census_table $crossing_rows]
puts $report "\nDirection: nets whose driver lies west/east of an x cut, or south/north of the edge\n"
puts $report [census_table $direction_rows]
puts $report "\nDriver: nets driven by a register, a memory or a logic cell\n"
puts $report [census_table $kind_rows]
puts $report [format "\nCells in the band from x %.3f to %.3f um\n" [expr {$edge_start / double($dbu)}] [expr {$band_east / double($dbu)}]]
puts $report [census_table $cell_rows]
puts $report "\nSources behind the other class: [expr {[dict size $other_sources] ? [join [lsort [dict keys $other_sources]] {, }] : {none}}]"
close $report
set report [open $report_file]
puts [read $report]
close $report
puts "census: $report_file written"
