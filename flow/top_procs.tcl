# Top layout procedures

# Judge the constraints by the report as well as the status
proc check_top_setup {} {
    set clean [sta::with_output_to_variable report { check_setup -verbose }]
    set findings [lsearch -all -inline -regexp [split $report \n] {^(Warning|Error)}]
    if {!$clean || [llength $findings]} {
        puts $report
        stage_fail "check_setup: [expr {[llength $findings] ? [join $findings {; }] : {unconstrained or unclocked items}}]"
    }
    puts "constraints: check_setup clean"
}

# The platform leaves M8 and M9 without resistance, which stops the drop analysis.
proc set_upper_layer_rc {} {
    global m8_resistance m9_resistance
    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance
}

proc lane_instances {} {
    global lane_master
    set lanes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $lane_master} { lappend lanes $inst }
    }
    return [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $lanes]
}

# List the start and end of the worst setup paths over all path groups
proc report_worst_paths {stage count} {
    global build_dir
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
        lappend ends [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]]]
    }
    set file [open $build_dir/${stage}_worst.txt w]
    foreach path [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]] {
        set line [format "%8.1f ps  %s -> %s" {*}$path]
        puts $file $line
        puts "worst: $line"
    }
    close $file
}

# Slow corner for setup, fast corner for hold, the lanes by their own views of each corner
proc read_top_corners {} {
    global tech_lef cell_lefs macro_lefs slow_libs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    set ::corners {ss ff}
    define_corners {*}$::corners
    foreach lib $slow_libs {
        read_liberty -corner ss $lib
        read_liberty -corner ff [regsub {_SS([_.])} $lib {_FF\1}]
    }
}

# Clock arrival at the lanes' clock pins against the top's own registers
# A lane's registers see its pin's arrival plus the insertion delay of its view, which the
# tree builder balances against the top's flops. The latency and skew reports add that delay.
proc report_lane_clocks {stage} {
    global build_dir
    set file [open $build_dir/${stage}_lanes.txt w]
    foreach clock {clk ring_clk} {
        set top_arrivals {}
        foreach pin [all_registers -clock_pins -clock $clock] {
            set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
            if {[[$inst getMaster] isBlock]} continue
            lappend top_arrivals [get_property $pin arrival_max_rise]
        }
        set line [format "%s late: top registers %.1f to %.1f ps, mean %.1f;" $clock \
            [tcl::mathfunc::min {*}$top_arrivals] [tcl::mathfunc::max {*}$top_arrivals] \
            [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]]
        foreach inst [lane_instances] {
            append line [format " %s %.1f" [$inst getName] [get_property [get_pins [$inst getName]/$clock] arrival_max_rise]]
        }
        puts $file $line
        puts "clocks: $stage $line"
    }
    foreach corner $::corners {
        puts $file "corner $corner, lane insertion included"
        sta::with_output_to_variable latency { report_clock_latency -corner $corner -include_internal_latency -digits 1 }
        sta::with_output_to_variable skew { report_clock_skew -setup -corner $corner -include_internal_latency -digits 1 }
        sta::with_output_to_variable hold_skew { report_clock_skew -hold -corner $corner -include_internal_latency -digits 1 }
        puts $file "$latency\n$skew\n$hold_skew"
    }
    close $file
}

# The scan enable must reach the flops and lanes through a buffer tree
# The walk stops at the lanes' pins and at every cell that is not a buffer, since the enable
# also steers logic that loops back on itself through the lanes.
proc check_top_scan_enable {} {
    global scan_enable_fanout
    set worst 0
    set seen {}
    set queue [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set worst [expr {max($worst, [llength [$net getITerms]])}]
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || [$master isBlock] || ![regexp {^(BUF|INV)} [$master getName]]} continue
            foreach pin [[$iterm getInst] getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend queue [$pin getNet] }
            }
        }
    }
    if {$worst > $scan_enable_fanout} { stage_fail "scan_en has a net of $worst loads, more than $scan_enable_fanout" }
    puts "scan: scan_en buffered, at most $worst loads a net"
    check_gate_test_enables
}

# Where the tree's first buffer after a clock port stands
proc report_clock_root {port_name} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set net [[[ord::get_db_block] findBTerm $port_name] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        puts [format "clocks: %s drives %s (%s) at x %.3f y %.3f" $port_name [$inst getName] \
            [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}

# Time the resets' hold too
# The shift mode times the resets like any other input, because test_mode takes them past
# their synchronizers, so their hold is repaired here although the functional mode drops it.
proc time_reset_hold {} {
    unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
    puts "constraints: hold timed from rst_n and ring_rst_n"
}

# Slew, capacitance and fanout against Liberty's and the constraints' limits
# Before a repair the count is only reported.
proc check_electrical {stage {fail 1}} {
    global build_dir
    set counts [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/${stage}_electrical.txt
    puts "limits: $stage [join [lmap {kind count} $counts { format "%d %s" $count $kind }] {, }] violations"
    if {$fail && [tcl::mathop::+ {*}[dict values $counts]]} {
        stage_fail "$stage breaks electrical limits, see $build_dir/${stage}_electrical.txt"
    }
}
