# Lane layout procedures

proc stage_fail {message} {
    puts "ERROR: $message"
    exit 1
}

proc read_kit {} {
    global tech_lef cell_lefs macro_lefs slow_libs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    foreach lib $slow_libs { read_liberty $lib }
}

# Queries that match nothing are collected while the constraints are read, because the
# timer only warns about them and then drops the constraint.
namespace eval strict {
    variable misses {}
    variable queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
}

proc strict::query {command args} {
    variable misses
    set options {}
    set patterns {}
    set nested 0
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        switch -- $word {
            -filter - -hsc { lappend options $word [lindex $args [incr i]] }
            -of_objects { set nested 1; lappend options $word [lindex $args [incr i]] }
            default {
                if {[string match -* $word]} { lappend options $word } else { lappend patterns {*}$word }
            }
        }
    }
    if {!$nested} {
        foreach pattern $patterns {
            if {![llength [::strict::original_$command {*}$options $pattern]]} { lappend misses "$command $pattern" }
        }
    }
    return [::strict::original_$command {*}$args]
}

proc read_constraints {file} {
    foreach command $::strict::queries {
        rename ::$command ::strict::original_$command
        proc ::$command {args} "::strict::query $command {*}\$args"
    }
    set failed [catch {read_sdc $file} message]
    foreach command $::strict::queries {
        rename ::$command {}
        rename ::strict::original_$command ::$command
    }
    if {$failed} { stage_fail "constraints $file: $message" }
    if {[llength $::strict::misses]} {
        stage_fail "constraints match nothing: [join [lsort -unique $::strict::misses] {, }]"
    }
    puts "constraints: $file read, every query matched"
}

proc check_constraints {} {
    if {![check_setup -verbose]} { stage_fail "check_setup found unconstrained or unclocked items" }
    puts "constraints: check_setup clean"
}

# The grid's own connectivity is judged only where the cells stand legally in rows.
proc check_supplies {{grid 1}} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    if {[llength $open]} { stage_fail "[llength $open] supply pins unconnected, such as [lrange $open 0 4]" }
    if {!$grid} {
        puts "supplies: every supply pin connected"
        return
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} { stage_fail "supply net $net: $message" }
    }
    puts "supplies: every supply pin connected, grid checked"
}

proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { stage_fail "macro $name is not fixed" }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} { stage_fail "macro $name leaves the die" }
        lassign [$inst getOrigin] ox oy
        if {$ox % $grid || $oy % $grid} { stage_fail "macro $name is off the manufacturing grid" }
        foreach other $boxes {
            lassign $other other_name a0 b0 a1 b1
            if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { stage_fail "macros $name and $other_name overlap" }
        }
        lappend boxes [list $name $x0 $y0 $x1 $y1]
    }
    puts "macros: [llength $boxes] placed legally"
}

proc report_stage {stage} {
    global build_dir
    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    set worst_hold [worst_slack -min]
    set corner_slacks {}
    if {[info exists ::corners]} {
        foreach corner $::corners {
            lappend corner_slacks [format "setup_slack_%s_ps %.1f\nhold_slack_%s_ps %.1f" \
                $corner [worst_slack -max -corner $corner] $corner [worst_slack -min -corner $corner]]
        }
    }
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    set slvt_share [expr {100.0 * $slvt / $cells}]
    set file [open $build_dir/${stage}_timing.txt w]
    puts $file [format "setup_slack_ps %.1f\nwns_ps %.1f\ntns_ps %.1f\nhold_slack_ps %.1f\ncells %d\nslvt_pct %.1f" $wns [expr {min($wns, 0)}] $tns $worst_hold $cells $slvt_share]
    foreach line $corner_slacks { puts $file $line }
    close $file
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/${stage}_paths.txt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/${stage}_hold_paths.txt
    report_design_area
    puts [format "timing: %s setup slack %.1f ps (WNS %.1f, TNS %.1f), hold slack %.1f ps" $stage $wns [expr {min($wns, 0)}] $tns $worst_hold]
    foreach line $corner_slacks { puts "timing: $stage [string map {\n {, }} $line]" }
    puts [format "cells: %s %d cells, %.1f%% of them SLVT" $stage $cells $slvt_share]
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
    puts "saved: $build_dir/$stage.odb and .def"
}

# Slow corner for setup, fast corner for hold
# The memories have a typical view only, which serves both corners under the SDC's derates.
proc read_kit_corners {} {
    global tech_lef cell_lefs macro_lefs slow_libs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    set ::corners {ss ff}
    define_corners {*}$::corners
    foreach lib $slow_libs {
        read_liberty -corner ss $lib
        read_liberty -corner ff [string map {_SS_ _FF_} $lib]
    }
}

# Buffers and inverters of a clock tree that drive anything but the tree itself
proc leaf_clock_buffers {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend queue [$pin getNet] }
                }
            } else {
                incr sinks
            }
        }
        set driver [$net getFirstOutput]
        if {$sinks && $driver ne "NULL"} { lappend leaves [$driver getInst] }
    }
    return $leaves
}

# Clock gates

# Where a clock pin's clock comes from, followed back through buffers and inverters:
# {gate NAME} behind a clock gate, {port NAME} on a clock port, {cell NAME} behind other
# logic and {none {}} without a driver
proc clock_source {iterm} {
    global clock_gate_pattern
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "INPUT"} { return [list port [$port getName]] }
            }
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match $clock_gate_pattern $master]} { return [list gate [$inst getName]] }
        if {![regexp {^(BUF|INV)} $master]} { return [list cell [$inst getName]] }
        set net NULL
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} { set net [$pin getNet] }
        }
    }
    return {none {}}
}

proc clock_gates {} {
    global clock_gate_pattern
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} { lappend gates $inst }
    }
    return $gates
}

# Clock pins of the macros and registers, each with the kind of its cell (the macro's master
# or "register") and its clock source
proc clock_sinks {} {
    global macro_clock_pins clock_gate_pattern
    set sinks {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string match $clock_gate_pattern [$master getName]]} continue
        set block [$master isBlock]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {$block ? [$mterm getName] ni $macro_clock_pins : [$mterm getSigType] ne "CLOCK"} continue
            dict set sinks "[$inst getName]/[$mterm getName]" [list [expr {$block ? [$master getName] : "register"}] [clock_source $iterm]]
        }
    }
    return $sinks
}

# Pins that a gate clocks, through buffers and inverters
proc clock_gate_sinks {gate} {
    global clock_gate_pattern
    set sinks {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![$master isBlock] && [regexp {^(BUF|INV)} [$master getName]]} {
                foreach pin [[$iterm getInst] getITerms] {
                    if {[$pin isOutputSignal]} { lappend queue [$pin getNet] }
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# A gated memory pin must end behind the gate that clocked it when the stage began, a pin
# that the settings list as gated must end behind a gate, and a gated register must keep its
# gate. Every gate must hang on a clock port.
proc check_clock_gates {before} {
    global gated_macro_clock_pins
    set faults {}
    set now [clock_sinks]
    dict for {pin entry} $before {
        lassign $entry kind source
        if {[lindex $source 0] ne "gate"} continue
        if {![dict exists $now $pin]} {
            lappend faults "$kind pin $pin, behind [lindex $source 1] at the start, is gone"
            continue
        }
        set source_now [lindex [dict get $now $pin] 1]
        if {$source_now eq $source} continue
        if {[lindex $source_now 0] eq "port"} {
            lappend faults "$kind pin $pin, behind [lindex $source 1] at the start, ends on the ungated clock [lindex $source_now 1]"
        } else {
            lappend faults "$kind pin $pin, behind [lindex $source 1] at the start, ends on [string trim [join $source_now { }]]"
        }
    }
    foreach pin $gated_macro_clock_pins {
        if {![dict exists $now $pin]} {
            lappend faults "macro pin $pin, listed as gated, is not in the layout"
        } elseif {[lindex [dict get $now $pin] 1 0] ne "gate"} {
            lappend faults "macro pin $pin, listed as gated, hangs on [string trim [join [lindex [dict get $now $pin] 1] { }]]"
        }
    }
    foreach gate [clock_gates] {
        set source [clock_source [$gate findITerm CLK]]
        if {[lindex $source 0] ne "port"} { lappend faults "gate [$gate getName] hangs on [string trim [join $source { }]]" }
    }
    set macros 0
    set registers 0
    dict for {pin entry} $now {
        if {[lindex $entry 1 0] ne "gate"} continue
        if {[lindex $entry 0] eq "register"} { incr registers } else { incr macros }
    }
    foreach fault $faults { puts "clock gates: $fault" }
    if {[llength $faults]} { stage_fail "[llength $faults] clock pins or gates are off their gates" }
    puts "clock gates: $macros macro pins and $registers registers behind [llength [clock_gates]] gates as at the start,\
        every gate on a clock port"
}

# Hang the gated registers on their gate's own clock while the cells are placed
# A gate's output net pulls its whole group together, apart from the logic that each register
# serves. On the top the four per-stream counter groups then spread along the spine and pushed
# the arbiter aside, and 29 to 635 gcell edges of the spine went over the shares, where release
# 1.5 left 1 to 5. Placed on the parent clock, as before the gates, the registers stand where
# their logic wants them. Memory pins stay on their gates.
proc fold_gated_registers {} {
    global folded_registers
    set folded_registers {}
    foreach gate [clock_gates] {
        set output [$gate findITerm GCLK]
        set gated_net [$output getNet]
        set clock_net [[$gate findITerm CLK] getNet]
        if {$gated_net eq "NULL" || $clock_net eq "NULL"} { stage_fail "clock gate [$gate getName] is not connected" }
        set moved 0
        foreach iterm [$gated_net getITerms] {
            if {$iterm eq $output || ![$iterm isInputSignal]} continue
            if {[[[$iterm getInst] getMaster] isBlock]} continue
            $iterm disconnect
            $iterm connect $clock_net
            lappend folded_registers [list $iterm $gated_net]
            incr moved
        }
    }
    puts "clock gates: [llength $folded_registers] gated registers on their gates' clock while placed"
}

proc unfold_gated_registers {} {
    global folded_registers
    foreach entry $folded_registers {
        lassign $entry iterm gated_net
        $iterm disconnect
        $iterm connect $gated_net
    }
    puts "clock gates: [llength $folded_registers] gated registers back on their gates"
    set folded_registers {}
}

# Move strong drivers off the rail ends beside the macros
# A row that starts at a macro's keep-out feeds its rails from the first M5 strap past the
# keep-out alone, so a cluster of strong buffers there drew the supply 0.51 to 0.58% down on
# three placements of release 1.6's lane, where the share is 0.5%. Each such cell moves just
# past that strap, and detailed placement then legalizes it. Port buffers keep their places,
# which the port budgets count on.
proc clear_rail_ends {halo pattern} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set margin [expr {round($halo * $dbu)}]
    set straps {}
    foreach swire [[$block findNet VDD] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
            lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    set straps [lsort -integer -unique $straps]
    if {![llength $straps]} { stage_fail "no M5 straps on VDD" }
    set zones {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set left [expr {[$box xMin] - $margin}]
        set right [expr {[$box xMax] + $margin}]
        set inner_left [tcl::mathfunc::max {*}[concat [list -1] [lmap x $straps { expr {$x < $left ? $x : -1} }]]]
        set inner_right [tcl::mathfunc::min {*}[concat [list 1e12] [lmap x $straps { expr {$x > $right ? $x : 1e12} }]]]
        set reach [expr {3 * $dbu}]
        if {$inner_left >= 0 && $left - $inner_left < $reach} { lappend zones [list $inner_left $left [$box yMin] [$box yMax] -1] }
        if {$inner_right < 1e12 && $inner_right - $right < $reach} { lappend zones [list $right $inner_right [$box yMin] [$box yMax] 1] }
    }
    set moved 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![regexp $pattern [$master getName]]} continue
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        set port_buffer 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[llength [$net getBTerms]]} { set port_buffer 1 }
        }
        if {$port_buffer} continue
        set box [$inst getBBox]
        foreach zone $zones {
            lassign $zone x0 x1 y0 y1 side
            if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
            set width [$master getWidth]
            set x [expr {$side > 0 ? $x1 + $dbu / 4 : $x0 - $width - $dbu / 4}]
            $inst setLocation $x [$box yMin]
            incr moved
            break
        }
    }
    puts "rails: $moved strong drivers moved off [llength $zones] rail ends beside the macros"
}

# Move each clock gate to the centroid of what it clocks, before detailed placement
# A sink inside a macro's keep-out draws the gate to the keep-out's nearest edge.
proc place_clock_gates {halo} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set margin [expr {round($halo * $dbu)}]
    set core [$block getCoreArea]
    set keepouts {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    foreach gate [clock_gates] {
        set sinks [clock_gate_sinks $gate]
        if {![llength $sinks]} { stage_fail "clock gate [$gate getName] clocks nothing" }
        set points [lmap iterm $sinks {
            set box [$iterm getBBox]
            list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
        set master [$gate getMaster]
        set half_width [expr {[$master getWidth] / 2}]
        set half_height [expr {[$master getHeight] / 2}]
        foreach box $keepouts {
            lassign $box x0 y0 x1 y1
            set x0 [expr {$x0 - $half_width}]
            set x1 [expr {$x1 + $half_width}]
            set y0 [expr {$y0 - $half_height}]
            set y1 [expr {$y1 + $half_height}]
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
            set exits [lsort -integer -index 0 [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]]
            lassign [lindex $exits 0] distance x y
        }
        set x [expr {min(max($x, [$core xMin] + $half_width), [$core xMax] - $half_width)}]
        set y [expr {min(max($y, [$core yMin] + $half_height), [$core yMax] - $half_height)}]
        set old [$gate getBBox]
        set moved [expr {abs($x - ([$old xMin] + [$old xMax]) / 2) + abs($y - ([$old yMin] + [$old yMax]) / 2)}]
        $gate setLocation [expr {$x - $half_width}] [expr {$y - $half_height}]
        $gate setPlacementStatus PLACED
        set farthest [tcl::mathfunc::max {*}[lmap point $points { expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)} }]]
        puts [format "clock gates: %s moved %.1f um to its %d sinks, the farthest %.1f um away" \
            [$gate getName] [expr {double($moved) / $dbu}] [llength $points] [expr {double($farthest) / $dbu}]]
    }
}

# Distance from each gate to its farthest sink once the gates stand legally
proc report_clock_gate_spans {stage} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach gate [clock_gates] {
        set box [$gate getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set farthest 0
        foreach iterm [clock_gate_sinks $gate] {
            set pin [$iterm getBBox]
            set distance [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - $x) + abs(([$pin yMin] + [$pin yMax]) / 2 - $y)}]
            set farthest [expr {max($farthest, $distance)}]
        }
        puts [format "clock gates: %s %s, farthest sink %.1f um away" $stage [$gate getName] [expr {double($farthest) / $dbu}]]
    }
}

# Every gate's test enable must come from a port through buffers and pairs of inverters
proc check_gate_test_enables {} {
    set ports {}
    foreach gate [clock_gates] {
        set net [[$gate findITerm SE] getNet]
        set inversions 0
        set source ""
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                set source [lindex [lmap port [$net getBTerms] { $port getName }] 0]
                break
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|HB|INV|CKINVDC)} $master]} {
                stage_fail "the test enable of clock gate [$gate getName] comes from [$inst getName] ($master), not from a port through buffers"
            }
            if {[regexp {^(INV|CKINVDC)} $master]} { incr inversions }
            set net NULL
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} { set net [$pin getNet] }
            }
        }
        if {$source eq ""} { stage_fail "the test enable of clock gate [$gate getName] reaches no port" }
        if {$inversions % 2} { stage_fail "the test enable of clock gate [$gate getName] is $source inverted" }
        dict incr ports $source
    }
    puts "scan: clock gates' test enables buffered from [join [lmap {port count} $ports { format "%s (%d)" $port $count }] {, }]"
}

# Late clock arrival at each pin of a list, at one corner, from the timer's report
proc clock_arrivals {pins corner} {
    set arrivals {}
    foreach name $pins {
        sta::with_output_to_variable text { report_arrival -scene $corner [sta::find_pin $name] }
        if {![regexp -line {^\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
            stage_fail "no rising clock arrival at $name in the $corner report: $text"
        }
        lappend arrivals $late
    }
    return $arrivals
}

# Clock pins of every tree, gates and buffers included, up to the sinks
proc clock_tree_pins {} {
    global clock_gate_pattern
    set pins {}
    set queue {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set port [[ord::get_db_block] findBTerm [get_full_name $source]]
            if {$port ne "NULL" && [$port getNet] ne "NULL"} { lappend queue [$port getNet] }
        }
    }
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} continue
            if {[string match $clock_gate_pattern $master] && [[$iterm getMTerm] getName] eq "CLK" || [regexp {^(BUF|INV)} $master]} {
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal]} { lappend queue [$pin getNet] }
                }
            }
        }
    }
    return [lsort -unique $pins]
}

# Insertion delay and spread at the memories and registers, gated and free, at each corner,
# the worst slew on the trees, and the worst enable paths into the gates
proc report_gated_clocks {stage} {
    global build_dir
    set groups {}
    dict for {pin entry} [clock_sinks] {
        lassign $entry kind source
        if {[lindex $source 0] eq "gate"} {
            set clocks [lmap clock [get_property [sta::find_pin $pin] clocks] { get_name $clock }]
            dict lappend groups "[join $clocks ,] $kind gated" $pin
        } elseif {[lindex $source 0] eq "port"} {
            dict lappend groups "[lindex $source 1] $kind free" $pin
        }
    }
    set tree_pins [clock_tree_pins]
    set file [open $build_dir/${stage}_gates.txt w]
    foreach corner $::corners {
        foreach group [lsort [dict keys $groups]] {
            set arrivals [clock_arrivals [dict get $groups $group] $corner]
            set low [tcl::mathfunc::min {*}$arrivals]
            set high [tcl::mathfunc::max {*}$arrivals]
            set line [format "%s %s: %d pins, insertion %.1f to %.1f ps, mean %.1f, skew %.1f" $corner $group \
                [llength $arrivals] $low $high [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [expr {$high - $low}]]
            puts $file $line
            puts "clocks: $stage $line"
        }
        set worst 0.0
        set worst_pin ""
        foreach pin $tree_pins {
            sta::with_output_to_variable text { report_slews -scenes $corner [sta::find_pin $pin] }
            if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
                stage_fail "no slew at $pin in the $corner report: $text"
            }
            if {max($rise, $fall) > $worst} { set worst [expr {max($rise, $fall)}]; set worst_pin $pin }
        }
        set line [format "%s clock slew: worst %.1f ps of %d tree pins, at %s" $corner $worst [llength $tree_pins] $worst_pin]
        puts $file $line
        puts "clocks: $stage $line"
    }

    # Enable paths: setup at the slow corner, hold at the fast one
    set enables [lmap gate [clock_gates] { sta::find_pin "[$gate getName]/ENA" }]
    foreach {check delay corner} {setup max ss hold min ff} {
        set worst {}
        if {[llength $enables]} {
            foreach path_end [find_timing_paths -to $enables -path_delay $delay -scenes $corner \
                -group_path_count 1000 -endpoint_path_count 1] {
                set slack [get_property $path_end slack]
                set endpoint [get_full_name [get_property $path_end endpoint]]
                if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 0] <= $slack} continue
                dict set worst $endpoint [list $slack [get_full_name [get_property $path_end startpoint]] $endpoint]
            }
        }
        set ends [dict values $worst]
        if {[llength $ends] != [llength $enables]} {
            stage_fail "$stage: [llength $ends] timed $check paths into [llength $enables] gate enables"
        }
        puts $file "gate enables, $check at $corner, worst 5 of [llength $ends]"
        foreach path [lrange [lsort -real -index 0 $ends] 0 4] {
            puts $file [format "  %8.1f ps  %s -> %s" {*}$path]
        }
        if {[llength $ends]} {
            puts [format "clocks: %s gate enable %s at %s, worst %.1f ps into %s" $stage $check $corner \
                {*}[lrange [lindex [lsort -real -index 0 $ends] 0] 0 0] [lindex [lsort -real -index 0 $ends] 0 2]]
        }
    }
    close $file
}

# Worst path from the FIFO's read data into the lane's output register at the slow corner
proc report_fifo_read {stage} {
    global build_dir fifo_read_pins output_register_cells
    set from [get_pins $fifo_read_pins]
    set to [get_cells $output_register_cells]
    set path_ends [find_timing_paths -from $from -to $to -path_delay max -scenes ss -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path_ends]} { stage_fail "$stage: no timed path from $fifo_read_pins to $output_register_cells" }
    set path_end [lindex $path_ends 0]
    report_checks -from $from -to $to -path_delay max -corner ss -format full_clock_expanded > $build_dir/${stage}_fifo_read.txt
    puts [format "clocks: %s FIFO read at ss, slack %.1f ps from %s to %s" $stage [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# Latency, skew and the worst slew at register clock pins, memories aside
proc report_clock_tree {stage} {
    global build_dir
    set worst_slew 0.0
    set worst_pin ""
    foreach pin [all_registers -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] isBlock]} continue
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} { set worst_slew $slew; set worst_pin [get_full_name $pin] }
    }
    set file [open $build_dir/${stage}_clock.txt w]
    puts $file [format "clock_slew_ps %.1f %s" $worst_slew $worst_pin]
    foreach corner $::corners {
        puts $file "corner $corner"
        sta::with_output_to_variable latency { report_clock_latency -corner $corner -digits 1 }
        sta::with_output_to_variable skew { report_clock_skew -setup -corner $corner -digits 1 }
        puts $file "$latency\n$skew"
    }
    close $file
    puts [format "clocks: %s worst register clock slew %.1f ps at %s" $stage $worst_slew $worst_pin]
}

# The scan enable must reach the flops through a buffer tree
proc check_scan_enable {} {
    global scan_enable_fanout
    set worst 0
    set queue [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set worst [expr {max($worst, [llength [$net getITerms]])}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SE"} continue
            foreach pin [[$iterm getInst] getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend queue [$pin getNet] }
            }
        }
    }
    if {$worst > $scan_enable_fanout} { stage_fail "scan_en has a net of $worst loads, more than $scan_enable_fanout" }
    puts "scan: scan_en buffered, at most $worst loads a net"
    check_gate_test_enables
}

# Hold the port buffers at their ports, or free them
proc hold_port_buffers {status} {
    set count 0
    foreach port [[ord::get_db_block] getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] != 1} continue
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        $inst setPlacementStatus $status
        incr count
    }
    puts "ports: $count port buffers [string tolower $status]"
}

# Constraints once the tree stands
# The port budgets then count from the registers' mean clock arrival.
proc read_built_constraints {} {
    global layout_sdc
    set ::clock_tree_built 1
    read_constraints $layout_sdc
    set_propagated_clock [all_clocks]
}

# Global route overflow, counted by the markers that the last route left in the database
proc clear_route_markers {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }
}

# Gcell edges over the held-back shares
# The count is reported, and the detailed route judges. On release 1.5's top netlist each of
# four placements left one to five spine edges one or two tracks over the shares, and on
# release 1.6's lane netlist seeds 1 to 3 left 10, 3 and 5 band edges one track over them,
# none over the router's own capacity (run table).
proc report_route_overflow {stage} {
    global build_dir
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    set count [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
    set file [open $build_dir/${stage}_overflow.txt w]
    puts $file "$stage: $count gcell edges over the held-back shares"
    close $file
    puts "route: $stage: $count gcell edges over the held-back shares"
}

# The router's report holds one entry a violation and stays empty on a clean route.
proc check_route_violations {report} {
    if {![file exists $report]} { stage_fail "the router wrote no report at $report" }
    set file [open $report]
    set text [read $file]
    close $file
    set count [regexp -all -line {^\s*violation type:} $text]
    if {!$count && [string trim $text] ne ""} { stage_fail "$report holds no violation entries but is not empty" }
    if {$count} { stage_fail "$count routing violations, see $report" }
    puts "route: no routing violations"
}

# Each signal net's pins with their cells' masters and places, to find the nets that a
# repair touched
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Take the wires off every net that is new or whose pins changed, so that the router
# routes it afresh
proc destroy_changed_wires {before} {
    set count 0
    dict for {name pins} [net_signatures] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set wire [[[ord::get_db_block] findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr count
    }
    puts "route: $count nets changed by the repair"
}

# Extract the routed wires and hand them to the timer through a SPEF file, which serves
# both corners, since the kit has one set of extraction rules
proc extract_wires {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# The layout tool's own settings, which stand with the tool's files
# LAYOUT_HOOKS names another file, for trials.
proc source_layout_hooks {} {
    set file [expr {[info exists ::env(LAYOUT_HOOKS)] ? $::env(LAYOUT_HOOKS) : "tools/layout_hooks.tcl"}]
    if {![file exists $file]} { stage_fail "no layout hooks at $file" }
    uplevel #0 [list source $file]
    puts "hooks: $file read"
}

# Spare cell groups and their checks, shared by both levels
source flow/spare_cells.tcl
