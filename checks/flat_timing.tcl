# Flat timing of the top with its lanes

# Run the check below, and fail when it cannot run
if {![info exists check_script]} {
    set check_script [info script]
    if {[catch {source $check_script} message]} {
        puts "ERROR: the check could not run: $message"
        exit 2
    }
    exit 0
}

# Inputs: the sign-off folders of both levels, each with its layout and extraction
set top_out $::env(FLAT_TOP_OUT)
set lane_out $::env(FLAT_LANE_OUT)
set report_dir [expr {[info exists ::env(FLAT_REPORTS)] ? $::env(FLAT_REPORTS) : "build/top/flat"}]
set constraint_dir [expr {[info exists ::env(FLAT_CONSTRAINTS)] ? $::env(FLAT_CONSTRAINTS) : "constraints"}]
set modes {func bist shift}
set corners {SS FF}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set threads 4
set platform $::env(FLOW_HOME)/platforms/asap7
proc need {file} {
    if {![file exists $file]} { error "no file at $file" }
    return $file
}

# Kit views of one corner, the memories by their typical view
proc corner_libs {corner} {
    global platform
    set libs {}
    foreach vt {LVT SLVT} {
        foreach group {SEQ_%s_%s_nldm_220123.lib INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz \
            AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz} {
            lappend libs [need $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]]
        }
    }
    lappend libs [need $platform/lib/NLDM/fakeram_256x64.lib] [need $platform/lib/NLDM/fakeregfile_128x64.lib]
    return $libs
}

# Time one mode at one corner, in a session of its own
# SS gives setup and FF gives hold. Results go out as "flat:" lines for the caller.
if {[info exists ::env(FLAT_MODE)]} {
    set mode $::env(FLAT_MODE)
    set corner $::env(FLAT_CORNER)
    set check [expr {$corner eq "SS" ? "setup" : "hold"}]
    set side [expr {$corner eq "SS" ? "max" : "min"}]
    suppress_msg 1010 1212
    foreach lib [corner_libs $corner] { read_liberty $lib }
    foreach netlist [list $lane_out/layout/final.v $top_out/layout/final.v] {
        read_verilog [need $netlist]
        puts "flat: read netlist $netlist"
    }
    link_design chk_top

    # Read the top's parasitics before the lanes'
    # Each net that crosses a lane pin is split between the two files. Read in this order, the
    # lane's part is joined to the top's at the pin. Read the other way round, one part replaces
    # the other and the wire beyond the pin, away from the driver, is lost.
    read_spef [need $top_out/parasitics/$corner.spef]
    puts "flat: read parasitics $top_out/parasitics/$corner.spef"
    foreach lane $lanes {
        read_spef -path $lane [need $lane_out/parasitics/$corner.spef]
        puts "flat: read parasitics $lane_out/parasitics/$corner.spef for $lane"
    }
    set ::clock_tree_built 1
    read_sdc [need $constraint_dir/chk_top_$mode.sdc]
    puts "flat: read constraints $constraint_dir/chk_top_$mode.sdc"
    set_propagated_clock [all_clocks]

    # Time recovery, removal and clock gating checks too
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    file mkdir $report_dir
    set stem $report_dir/${mode}_${corner}

    # Count the drivers without parasitics
    sta::redirect_file_begin $stem.annotation.txt
    report_parasitic_annotation -report_unannotated
    sta::redirect_file_end
    set text [read [set channel [open $stem.annotation.txt]]]
    close $channel
    if {![regexp {Found (\d+) unannotated drivers} $text -> bare] || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "cannot read the annotation report $stem.annotation.txt"
    }
    puts "flat: annotation $bare $partial"

    # Report the worst paths of the strip
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded > $stem.$check.txt
    puts [format "flat: strip all %.1f" [worst_slack -$side]]

    # Count the clocked registers and the timed endpoints of each copy
    set registers {}
    set unclocked {}
    foreach pin [all_registers -clock_pins] {
        if {![regexp {^(u_lane\d+)/} [get_full_name $pin] -> lane]} continue
        dict incr registers $lane
        if {![llength [get_property $pin clocks]]} { dict incr unclocked $lane }
    }
    set timed {}
    foreach pin [sta::endpoints] {
        if {![regexp {^(u_lane\d+)/} [get_full_name $pin] -> lane]} continue
        set slack [get_property $pin slack_$side]
        if {[string is double -strict $slack] && abs($slack) < 1e9} { dict incr timed $lane }
    }
    foreach lane $lanes {
        set count [expr {[dict exists $timed $lane] ? [dict get $timed $lane] : 0}]
        set open [expr {[dict exists $unclocked $lane] ? [dict get $unclocked $lane] : 0}]
        set total [expr {[dict exists $registers $lane] ? [dict get $registers $lane] : 0}]
        puts "flat: endpoints $lane $count $total $open"
    }

    # Find the worst path of one kind and report it
    sta::set_report_path_format full_clock_expanded
    proc worst {label inside args} {
        global side stem
        set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
        if {![llength $ends]} {
            puts "flat: $label none"
            return
        }
        set end [lindex $ends 0]
        set start [get_property $end startpoint]

        # Stop when the worst inner path leaves its copy
        # The path's pins run from its endpoint back to the clock source, so the walk ends at the startpoint.
        if {$inside ne ""} {
            foreach pin [[$end path] pins] {
                if {![string match $inside/* [get_full_name $pin]]} { error "the worst path inside $inside leaves it at [get_full_name $pin]" }
                if {$pin eq $start} break
            }
        }
        set sink [open $stem.copies.txt a]
        puts $sink "$label\n"
        close $sink
        sta::redirect_file_append_begin $stem.copies.txt
        sta::report_path_end $end
        sta::redirect_file_end
        puts [format "flat: %s %.1f %s %s" $label [get_property $end slack] [get_full_name $start] \
            [get_full_name [get_property $end endpoint]]]
    }
    close [open $stem.copies.txt w]

    # Time the top's own endpoints and the strip's output ports apart from the lanes
    set top_cells [lmap cell [get_cells *] { if {[string match u_lane* [get_full_name $cell]]} continue; set cell }]
    worst "strip top" "" -to $top_cells
    worst "strip outputs" "" -to [all_outputs]

    # Time each copy: paths that end in it, paths through its pins and paths wholly inside it
    foreach lane $lanes {
        set cells [get_cells $lane/*]
        set pins {}
        foreach pin [get_pins $lane/*] {
            set clock 0
            foreach leaf [get_pins -of_objects [get_nets $lane/[get_property $pin name]]] {
                if {![get_property $leaf is_hierarchical] && [sta::is_clock $leaf]} { set clock 1 }
            }
            if {!$clock} { lappend pins $pin }
        }
        worst "$lane ends" "" -to $cells
        worst "$lane ports" "" -through $pins
        worst "$lane inside" $lane -from $cells -to $cells
    }
    puts "flat: session $mode $corner ended"
    return
}

# Time every mode at both corners
foreach file [list $lane_out/layout/final.v $top_out/layout/final.v] { need $file }
foreach corner $corners {
    need $lane_out/parasitics/$corner.spef
    need $top_out/parasitics/$corner.spef
}
foreach mode $modes { need $constraint_dir/chk_top_$mode.sdc }
file mkdir $report_dir
set passed 0
set failed 0
set inputs {}
proc judge {ok name text} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $text"
    } else {
        incr failed
        puts "FAIL $name: $text"
    }
}
foreach mode $modes {
    foreach corner $corners {
        set check [expr {$corner eq "SS" ? "setup" : "hold"}]
        set ::env(FLAT_MODE) $mode
        set ::env(FLAT_CORNER) $corner
        set started [clock seconds]
        puts "flat: timing $mode at $corner"
        if {[catch {exec sta -no_splash -threads $threads -exit $check_script 2>@1} output]} {
            puts $output
            error "the session for $mode at $corner failed"
        }
        set log [open $report_dir/${mode}_${corner}.log w]
        puts $log $output
        close $log
        if {![regexp -line "^flat: session $mode $corner ended$" $output]} {
            puts $output
            error "the session for $mode at $corner did not end"
        }
        set results {}
        foreach line [split $output \n] {
            if {[regexp {^flat: read (.*)$} $line -> what]} { dict set inputs $what 1 }
            if {[regexp {^flat: ((?:strip|u_lane\d+) (?:all|top|outputs|ends|ports|inside)) (\S+)} $line -> label slack]} {
                if {$slack ne "none" && ![string is double -strict $slack]} { error "cannot read the line \"$line\"" }
                dict set results $label $slack
            }
            if {[regexp {^flat: annotation (\d+) (\d+)$} $line -> bare partial]} { dict set results annotation [list $bare $partial] }
            if {[regexp {^flat: endpoints (u_lane\d+) (\d+) (\d+) (\d+)$} $line -> lane count total open]} {
                dict set results "$lane endpoints" [list $count $total $open]
            }
        }
        set tag $check/$mode/$corner

        # Judge the parasitics: every driver and every load of every net
        if {![dict exists $results annotation]} { error "the session for $mode at $corner gave no annotation count" }
        lassign [dict get $results annotation] bare partial
        judge [expr {$bare == 0 && $partial == 0}] "$tag parasitics" \
            "$bare drivers without parasitics, $partial partly without, see $report_dir/${mode}_${corner}.annotation.txt"

        # Judge the copies: every register clocked, at least one timed endpoint per register, four alike
        set counts {}
        foreach lane $lanes {
            if {![dict exists $results "$lane endpoints"]} { error "the session for $mode at $corner gave no endpoint count for $lane" }
            lassign [dict get $results "$lane endpoints"] count total open
            lappend counts $count
            judge [expr {$total > 0 && $open == 0 && $count >= $total}] "$tag $lane endpoints" \
                "$count timed endpoints, $total registers, $open of them without a clock"
        }
        judge [expr {[llength [lsort -unique $counts]] == 1}] "$tag copies alike" "timed endpoints [join $counts {, }]"

        # Judge the slacks: every cell filled and none negative
        foreach label [concat {{strip all} {strip top} {strip outputs}} \
            [join [lmap lane $lanes { list "$lane ends" "$lane ports" "$lane inside" }]]] {
            if {![dict exists $results $label] || [dict get $results $label] eq "none"} {
                dict set table $mode $corner $label ""
                judge 0 "$tag $label" "no path found"
                continue
            }
            set slack [dict get $results $label]
            dict set table $mode $corner $label $slack
            judge [expr {$slack >= 0}] "$tag $label" "$slack ps"
        }
        puts "flat: $mode at $corner took [expr {[clock seconds] - $started}] s"
    }
}

# Write the tables: one for each copy and one for the strip
proc cell {value} { if {$value eq ""} { return - } else { return [format %+.1f $value] } }
set sink [open $report_dir/tables.txt w]
puts $sink "Flat timing, setup at SS and hold at FF, slack in ps"
puts $sink ""
foreach what [lsort [dict keys $inputs]] { puts $sink "read $what" }
foreach lane $lanes {
    puts $sink ""
    puts $sink [format "%-8s  %-28s  %-28s" $lane "setup at SS" "hold at FF"]
    puts $sink [format "%-8s  %9s %9s %9s  %9s %9s %9s" mode ports inside ends ports inside ends]
    foreach mode $modes {
        set row [format "%-8s " $mode]
        foreach corner $corners {
            foreach kind {ports inside ends} { append row [format " %9s" [cell [dict get $table $mode $corner "$lane $kind"]]] }
            append row " "
        }
        puts $sink [string trimright $row]
    }
}
puts $sink ""
puts $sink [format "%-12s %9s %9s %9s %9s %9s %9s %9s" "strip" all top outputs u_lane0 u_lane1 u_lane2 u_lane3]
foreach mode $modes {
    foreach corner $corners {
        set row [format "%-12s" "$mode $corner"]
        foreach label {{strip all} {strip top} {strip outputs} {u_lane0 ends} {u_lane1 ends} {u_lane2 ends} {u_lane3 ends}} {
            append row [format " %9s" [cell [dict get $table $mode $corner $label]]]
        }
        puts $sink $row
    }
}
close $sink
puts [read [set channel [open $report_dir/tables.txt]]]
close $channel
puts "flat: $passed passed, $failed failed"
if {$failed} { exit 1 }
