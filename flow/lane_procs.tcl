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
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    set slvt_share [expr {100.0 * $slvt / $cells}]
    set file [open $build_dir/${stage}_timing.txt w]
    puts $file [format "setup_slack_ps %.1f\nwns_ps %.1f\ntns_ps %.1f\nhold_slack_ps %.1f\ncells %d\nslvt_pct %.1f" $wns [expr {min($wns, 0)}] $tns $worst_hold $cells $slvt_share]
    close $file
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/${stage}_paths.txt
    report_design_area
    puts [format "timing: %s setup slack %.1f ps (WNS %.1f, TNS %.1f), hold slack %.1f ps" $stage $wns [expr {min($wns, 0)}] $tns $worst_hold]
    puts [format "cells: %s %d cells, %.1f%% of them SLVT" $stage $cells $slvt_share]
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
    puts "saved: $build_dir/$stage.odb and .def"
}
