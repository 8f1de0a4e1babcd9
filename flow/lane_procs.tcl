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

proc check_route_overflow {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    set count [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
    if {$count} { stage_fail "global route left $count congested gcell edges" }
    puts "route: no overflow"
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
