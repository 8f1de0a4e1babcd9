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
set corners {SS TT FF}
set checks {setup max hold min}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set lane_clocks {clk ring_clk}
set classes {{top registers} {top inputs} {top outputs} {into lanes} {out of lanes} {lane to lane} {through lanes}}
set margin 2.0

# Places with spare groups whose registers are timed for setup at SS
set places {}
foreach lane $lanes { lappend places "$lane resolve" $lane/u_resolve* "$lane station" $lane/u_station* }
lappend places "top arbiter" u_arbiter* "top station" u_station* "top ring_root" u_ring_root*
set threads [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 4}]
set platform $::env(FLOW_HOME)/platforms/asap7
proc need {file} {
    if {![file exists $file]} { error "no file at $file" }
    return $file
}

# Kit views of one corner, the memories by their typical view
# Where the top's sign-off keeps its own copy of a view, read that copy, as its timer does. Its
# copies of the sequential views leave the clock gate's arcs without their when conditions, and
# with the kit's conditions this timer loses the gated clock in shift mode.
proc corner_libs {corner} {
    global platform top_out
    set libs {}
    foreach vt {LVT SLVT} {
        foreach group {SEQ_%s_%s_nldm_220123.lib INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz \
            AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz} {
            set lib [need $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]]
            set copy $top_out/liberty[file normalize $lib]
            lappend libs [expr {[file exists $copy] ? $copy : $lib}]
        }
    }
    lappend libs [need $platform/lib/NLDM/fakeram_256x64.lib] [need $platform/lib/NLDM/fakeregfile_128x64.lib]
    return $libs
}

# Time one mode at one corner, setup and hold, in a session of its own
# Load the corner's own views and parasitics only, because with several corners in one session
# the timer mixes their clock latencies. Results go out as "flat:" lines for the caller.
if {[info exists ::env(FLAT_MODE)]} {
    set mode $::env(FLAT_MODE)
    set corner $::env(FLAT_CORNER)
    suppress_msg 1010 1212
    foreach lib [corner_libs $corner] {
        read_liberty $lib
        if {[string match $top_out/* $lib]} { puts "flat: read view $lib" }
    }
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

    # Stop each lane's clocks at their first cells while the constraints are read
    # The port budgets count from the register nearest the mean clock arrival. The top's sign-off
    # sees each lane as a macro, so its mean is over the top's own registers. With the lanes' clocks
    # stopped, the flat run takes the mean over those same registers and counts from the same one.
    set roots {}
    foreach lane $lanes {
        foreach port $lane_clocks {
            set found 0
            foreach leaf [get_pins -quiet -of_objects [get_nets $lane/$port]] {
                if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne "input"} continue
                lappend roots $leaf
                incr found
            }
            if {!$found} { error "no cell inside $lane takes its $port" }
        }
    }
    set_disable_timing $roots
    read_sdc [need $constraint_dir/chk_top_$mode.sdc]
    unset_disable_timing $roots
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

    # Leave out the open outputs of the spare and revision cells
    # A driver whose net reaches no load has no wire to annotate, so it is counted apart.
    set open 0
    set listed 0
    foreach line [split [lindex [regexp -inline {unannotated drivers\.(.*)Found \d+ partially} $text] 1] \n] {
        set name [string trim $line]
        if {$name eq ""} continue
        incr listed
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} continue
        set loads 0
        foreach net [get_nets -quiet -of_objects $pin] {
            foreach other [get_pins -quiet -of_objects $net] {
                if {[get_property $other direction] eq "input" && ![get_property $other is_hierarchical]} { incr loads }
            }
        }
        if {!$loads} { incr open }
    }
    if {$listed != $bare} { error "the annotation report lists $listed drivers, not $bare" }
    puts "flat: annotation [expr {$bare - $open}] $partial $open"

    # Count the clocked registers of each copy
    set registers {}
    set unclocked {}
    foreach pin [all_registers -clock_pins] {
        if {![regexp {^(u_lane\d+)/} [get_full_name $pin] -> lane]} continue
        dict incr registers $lane
        if {![llength [get_property $pin clocks]]} { dict incr unclocked $lane }
    }

    # Find the worst path of one kind and report it
    sta::set_report_path_format full_clock_expanded
    proc worst {check side label inside args} {
        global path_report
        set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
        if {![llength $ends]} {
            puts "flat: $check $label none"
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
        set sink [open $path_report a]
        puts $sink "$check, $label\n"
        close $sink
        sta::redirect_file_append_begin $path_report
        sta::report_path_end $end
        sta::redirect_file_end
        puts [format "flat: %s %s %.1f %s %s" $check $label [get_property $end slack] [get_full_name $start] \
            [get_full_name [get_property $end endpoint]]]
    }
    set path_report $stem.copies.txt
    close [open $path_report w]

    # Collect the cells of the top and of each copy, and each copy's pins other than its clocks
    set top_cells [lmap cell [get_cells *] { if {[string match u_lane* [get_full_name $cell]]} continue; set cell }]
    foreach lane $lanes {
        dict set copy_cells $lane [get_cells $lane/*]
        set pins {}
        foreach pin [get_pins $lane/*] {
            set clock 0
            foreach leaf [get_pins -of_objects [get_nets $lane/[get_property $pin name]]] {
                if {![get_property $leaf is_hierarchical] && [sta::is_clock $leaf]} { set clock 1 }
            }
            if {!$clock} { lappend pins $pin }
        }
        dict set copy_pins $lane $pins
    }

    foreach {check side} $checks {
        # Report the worst paths of the strip
        report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded > $stem.$check.txt
        puts [format "flat: %s strip all %.1f" $check [worst_slack -$side]]

        # Count the timed endpoints of each copy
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
            puts "flat: $check endpoints $lane $count $total $open"
        }

        # Time the top's own endpoints and the strip's output ports apart from the lanes
        worst $check $side "strip top" "" -to $top_cells
        worst $check $side "strip outputs" "" -to [all_outputs]

        # Time each copy: paths that end in it, paths through its pins and paths wholly inside it
        foreach lane $lanes {
            set cells [dict get $copy_cells $lane]
            worst $check $side "$lane ends" "" -to $cells
            worst $check $side "$lane ports" "" -through [dict get $copy_pins $lane]
            worst $check $side "$lane inside" $lane -from $cells -to $cells
        }
    }

    # Time the paths that end at the registers of each spare place, setup at SS only
    # Skip the search for a place without registers, so that an empty list after -to never stands for every path.
    if {$corner eq "SS"} {
        set path_report $stem.places.txt
        close [open $path_report w]
        set place_cells {}
        foreach cell [all_registers -cells] {
            set name [get_full_name $cell]
            foreach {label pattern} $places {
                if {[string match $pattern $name]} { dict lappend place_cells $label $cell }
            }
        }
        foreach {label pattern} $places {
            set cells [expr {[dict exists $place_cells $label] ? [dict get $place_cells $label] : {}}]
            puts "flat: place $label [llength $cells]"
            if {![llength $cells]} {
                puts "flat: setup $label none"
                continue
            }
            worst setup max $label "" -to $cells
        }
    }

    # Name the register that the port budgets count from, for each clock
    write_sdc -no_timestamp $stem.sdc
    set text [read [set channel [open $stem.sdc]]]
    close $channel
    set references {}
    foreach {- clock pin} [regexp -all -inline -line {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $text] {
        dict set references $clock $pin
    }

    # Read the top's own sign-off of this mode and corner: the worst slack of each endpoint and the reference registers
    # Its times are in ns. A lane pin is an endpoint of the lane's view.
    set facts [need $top_out/timing/$mode/$corner/sta.tsv]
    set scale [expr {1e-9 / [sta::time_ui_sta 1.0]}]
    set signed {max {} min {}}
    set nearest {}
    set unparsed 0
    set channel [open $facts]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "nearest"} {
            if {![regexp {^([^,]+),(\S+)$} [lindex $fields 1] -> clock pin]} { incr unparsed; continue }
            dict set nearest $clock $pin
            continue
        }
        if {[lindex $fields 0] ne "slack"} continue
        lassign $fields - side role port slack pin start
        if {[llength $fields] != 7 || $side ni {max min} || $port ni {0 1} || ![string is double -strict $slack] || $pin eq ""} {
            incr unparsed
            if {$unparsed == 1} { puts "flat: compare cannot read \"$line\"" }
            continue
        }
        set slack [expr {$slack * $scale}]
        if {![dict exists $signed $side $pin] || $slack < [lindex [dict get $signed $side $pin] 0]} {
            dict set signed $side $pin [list $slack $start $port]
        }
    }
    close $channel
    puts "flat: compare unparsed $unparsed"
    foreach clock [lsort [dict keys $nearest]] {
        set pin [expr {[dict exists $references $clock] ? [dict get $references $clock] : "none"}]
        puts "flat: reference $clock $pin [dict get $nearest $clock]"
    }

    # Find the flat endpoints outside the lanes, and each lane's input pins
    set flat_ends {}
    foreach pin [sta::endpoints] {
        set name [get_full_name $pin]
        if {![regexp {^(u_lane\d+)/} $name]} { dict set flat_ends $name $pin }
    }
    set lane_inputs {}
    foreach lane $lanes {
        foreach pin [dict get $copy_pins $lane] {
            if {[get_property $pin direction] eq "input"} { dict set lane_inputs [get_full_name $pin] $pin }
        }
    }

    # Compare the two on every endpoint, grouped by where the top's worst path starts and ends
    proc path_class {end start port} {
        set into [regexp {^u_lane\d+/} $end]
        set from [regexp {^u_lane\d+/} $start]
        if {$into && $from} { return "lane to lane" }
        if {$into} { return "into lanes" }
        if {$from} { return "out of lanes" }
        if {$port} { return "top outputs" }
        if {![string match */* $start]} { return "top inputs" }
        return "top registers"
    }
    # Take a lane pin's slack from its worst path, because a pin's own slack leaves out the
    # common clock path's credit, 3.3 ps at FF from the root buffer of the top's tree.
    proc flat_slack {name side} {
        global flat_ends lane_inputs
        if {[dict exists $flat_ends $name]} {
            set slack [get_property [dict get $flat_ends $name] slack_$side]
        } elseif {[dict exists $lane_inputs $name]} {
            set slack ""
            foreach end [find_timing_paths -path_delay $side -through [dict get $lane_inputs $name] -group_path_count 1] {
                if {$slack eq "" || [get_property $end slack] < $slack} { set slack [get_property $end slack] }
            }
        } else {
            return ""
        }
        expr {[string is double -strict $slack] && abs($slack) < 1e9 ? $slack : ""}
    }
    foreach {check side} $checks {
        set found {}
        set missing {}
        dict for {name entry} [dict get $signed $side] {
            lassign $entry slack start port
            set flat [flat_slack $name $side]
            if {$flat eq ""} {
                lappend missing $name
                continue
            }
            dict lappend found [path_class $name $start $port] [list [expr {$slack - $flat}] $name $slack $flat]
        }
        foreach name [concat [dict keys $flat_ends] [dict keys $lane_inputs]] {
            if {![dict exists $signed $side $name] && [flat_slack $name $side] ne ""} { lappend missing $name }
        }
        puts "flat: compare $check missing [llength $missing] [lrange $missing 0 4]"

        # Count the flat paths that cross a lane from an input pin to an output pin, which no view can time
        foreach lane $lanes {
            set inputs [lmap pin [dict get $copy_pins $lane] { if {[get_property $pin direction] ne "input"} continue; set pin }]
            set outputs [lmap pin [dict get $copy_pins $lane] { if {[get_property $pin direction] ne "output"} continue; set pin }]
            foreach end [find_timing_paths -path_delay $side -through $inputs -through $outputs -unique_paths_to_endpoint -group_path_count 1000] {
                dict lappend found "through lanes" [list 1e9 [get_full_name [get_property $end endpoint]] "" [get_property $end slack]]
            }
        }

        foreach class $classes {
            if {![dict exists $found $class]} {
                puts "flat: compare $check $class 0 - - - -"
                continue
            }
            set rows [lsort -real -decreasing -index 0 [dict get $found $class]]
            lassign [lindex $rows 0] difference name slack flat
            if {$class eq "through lanes"} {
                puts "flat: compare $check $class [llength $rows] - $name - [format %.2f $flat]"
                continue
            }
            puts [format "flat: compare %s %s %d %.2f %s %.2f %.2f" $check $class [llength $rows] $difference $name $slack $flat]
        }
    }
    puts "flat: session $mode $corner ended"
    return
}

# Time every mode at every corner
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
set begun [clock seconds]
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

# Compare the corners' parasitics of each level
# The kit's extraction rules have one process corner, so the three files of a level may be
# equal. Say so, rather than let the tables suggest corner wire models.
set extraction {}
foreach level [list $lane_out $top_out] {
    set sums {}
    foreach corner $corners {
        set file $level/parasitics/$corner.spef
        if {[catch {exec sha256sum $file} line] || ![regexp {^([0-9a-f]{64}) } $line -> sum]} {
            error "cannot take the checksum of $file: $line"
        }
        lappend sums $corner $sum
    }
    if {[llength [lsort -unique [dict values $sums]]] == 1} {
        set text "$level/parasitics: [join [lrange $corners 0 end-1] {, }] and [lindex $corners end] are equal byte for byte, sha256 [string range $sum 0 15]"
    } else {
        set text "$level/parasitics: the corners differ, [join [lmap {corner sum} $sums { string cat "$corner " [string range $sum 0 15] }] {, }]"
    }
    puts "flat: parasitics $text"
    lappend extraction $text
}

foreach mode $modes {
    foreach corner $corners {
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
        set spefs {}
        foreach line [split $output \n] {
            if {[regexp {^flat: read (.*)$} $line -> what]} { dict set inputs $what 1 }
            if {[regexp {^flat: read parasitics (.*)$} $line -> what]} { lappend spefs $what }
            if {[regexp {^flat: (setup|hold) ((?:strip|u_lane\d+|top) (?:all|top|outputs|ends|ports|inside|resolve|station|arbiter|ring_root)) (\S+)} $line -> check label slack]} {
                if {$slack ne "none" && ![string is double -strict $slack]} { error "cannot read the line \"$line\"" }
                dict set results "$check $label" $slack
            }
            if {[regexp {^flat: place (\S+ \S+) (\d+)$} $line -> label count]} { dict set results "place $label" $count }
            if {[regexp {^flat: annotation (\d+) (\d+) (\d+)$} $line -> bare partial open]} { dict set results annotation [list $bare $partial $open] }
            if {[regexp {^flat: (setup|hold) endpoints (u_lane\d+) (\d+) (\d+) (\d+)$} $line -> check lane count total open]} {
                dict set results "$check $lane endpoints" [list $count $total $open]
            }
            if {[regexp {^flat: compare (setup|hold) (top registers|top inputs|top outputs|into lanes|out of lanes|lane to lane|through lanes) (\d+) (\S+) (\S+) (\S+) (\S+)$} $line -> check class count difference name slack flat]} {
                dict set results "compare $check $class" [list $count $difference $name $slack $flat]
            }
            if {[regexp {^flat: compare (setup|hold) missing (\d+) ?(.*)$} $line -> check count names]} { dict set results "compare $check missing" [list $count $names] }
            if {[regexp {^flat: compare unparsed (\d+)$} $line -> count]} { dict set results "compare unparsed" $count }
            if {[regexp {^flat: reference (\S+) (\S+) (\S+)$} $line -> clock flat top]} { dict lappend results references [list $clock $flat $top] }
        }

        # Expect the corner's own parasitics, the top's first
        set expected [list $top_out/parasitics/$corner.spef]
        foreach lane $lanes { lappend expected "$lane_out/parasitics/$corner.spef for $lane" }
        set own [expr {$spefs eq $expected}]

        foreach {check side} $checks {
            set tag $check/$mode/$corner

            # Judge the parasitics: the corner's own files, every driver and every load of every net
            # One annotation report serves both checks of the session.
            if {![dict exists $results annotation]} { error "the session for $mode at $corner gave no annotation count" }
            lassign [dict get $results annotation] bare partial open
            if {$own} {
                set from "read from $corner.spef of both levels"
            } else {
                set from "read from [join $spefs {, }], not the corner's own files"
            }
            judge [expr {$own && $bare == 0 && $partial == 0}] "$tag parasitics" \
                "$bare drivers without parasitics, $partial partly without, $open open outputs with no load left out, $from, see $report_dir/${mode}_${corner}.annotation.txt"

            # Judge the copies: every register clocked, at least one timed endpoint per register, four alike
            set counts {}
            foreach lane $lanes {
                if {![dict exists $results "$check $lane endpoints"]} {
                    error "the session for $mode at $corner gave no $check endpoint count for $lane"
                }
                lassign [dict get $results "$check $lane endpoints"] count total open
                lappend counts $count
                judge [expr {$total > 0 && $open == 0 && $count >= $total}] "$tag $lane endpoints" \
                    "$count timed endpoints, $total registers, $open of them without a clock"
            }
            judge [expr {[llength [lsort -unique $counts]] == 1}] "$tag copies alike" "timed endpoints [join $counts {, }]"

            # Judge the slacks: every cell filled and none negative
            foreach label [concat {{strip all} {strip top} {strip outputs}} \
                [join [lmap lane $lanes { list "$lane ends" "$lane ports" "$lane inside" }]]] {
                if {![dict exists $results "$check $label"] || [dict get $results "$check $label"] eq "none"} {
                    dict set table $mode $corner $check $label ""
                    judge 0 "$tag $label" "no path found"
                    continue
                }
                set slack [dict get $results "$check $label"]
                dict set table $mode $corner $check $label $slack
                judge [expr {$slack >= 0}] "$tag $label" "$slack ps"
            }
        }

        # Judge the registers that the port budgets count from: the top's own sign-off's in both runs
        if {![dict exists $results references]} { error "the session for $mode at $corner gave no reference register" }
        foreach reference [dict get $results references] {
            lassign $reference clock flat top
            judge [expr {$flat eq $top}] "reference/$mode/$corner $clock" "flat run $flat, top's sign-off $top"
        }

        # Judge the top's own sign-off against the flat run, endpoint by endpoint
        # The top's worst slack at an endpoint may be at most the margin above the flat run's.
        if {![dict exists $results "compare unparsed"]} { error "the session for $mode at $corner read no sign-off slacks" }
        set unparsed [dict get $results "compare unparsed"]
        foreach {check side} $checks {
            set tag $check/$mode/$corner
            if {![dict exists $results "compare $check missing"]} { error "the session for $mode at $corner gave no $check comparison" }
            lassign [dict get $results "compare $check missing"] count names
            judge [expr {$count == 0 && $unparsed == 0}] "$tag sign-off endpoints" \
                "$count endpoints timed on one side only[expr {$count ? " (such as $names)" : ""}], $unparsed lines of the top's sta.tsv unread"
            foreach class $classes {
                if {![dict exists $results "compare $check $class"]} { error "the session for $mode at $corner gave no $check comparison for $class" }
                lassign [dict get $results "compare $check $class"] count difference name slack flat
                dict set compare_table $mode $corner $check $class [list $count $difference $name]
                if {$class eq "through lanes"} {
                    judge [expr {$count == 0}] "$tag $class" "$count flat paths from a lane's input pin to its output pin[expr {$count ? ", such as to $name" : ""}]"
                } elseif {$count == 0} {
                    judge 0 "$tag $class" "no endpoint to compare"
                } else {
                    judge [expr {$difference <= $margin}] "$tag $class" \
                        "sign-off $slack ps, flat $flat ps at $name, worst of $count endpoints, top minus flat $difference ps"
                }
            }
        }

        # Judge the spare places: registers found and setup met at SS
        if {$corner eq "SS"} {
            foreach {label pattern} $places {
                set tag setup/$mode/$corner
                if {![dict exists $results "place $label"]} { error "the session for $mode at $corner gave no register count for $label" }
                set count [dict get $results "place $label"]
                dict set place_table $label registers $count
                dict set place_table $label $mode ""
                if {$count == 0} {
                    judge 0 "$tag $label" "no register matches $pattern"
                } elseif {![dict exists $results "setup $label"] || [dict get $results "setup $label"] eq "none"} {
                    judge 0 "$tag $label" "no path found at $count registers matching $pattern"
                } else {
                    set slack [dict get $results "setup $label"]
                    dict set place_table $label $mode $slack
                    judge [expr {$slack >= 0}] "$tag $label" "$slack ps at $count registers matching $pattern"
                }
            }
        }
        puts "flat: $mode at $corner took [expr {[clock seconds] - $started}] s"
    }
}

# Write the tables: one for each copy and one for the strip
proc cell {value} { if {$value eq ""} { return - } else { return [format %+.1f $value] } }
set sink [open $report_dir/tables.txt w]
puts $sink "Flat timing, setup and hold at [join $corners {, }], slack in ps"
puts $sink ""
foreach what [lsort [dict keys $inputs]] { puts $sink "read $what" }
puts $sink ""
foreach text $extraction { puts $sink "parasitics $text" }
foreach lane $lanes {
    puts $sink ""
    puts $sink [format "%-12s  %-28s  %-28s" $lane setup hold]
    puts $sink [format "%-12s  %9s %9s %9s  %9s %9s %9s" "mode corner" ports inside ends ports inside ends]
    foreach mode $modes {
        foreach corner $corners {
            set row [format "%-12s " "$mode $corner"]
            foreach {check side} $checks {
                foreach kind {ports inside ends} { append row [format " %9s" [cell [dict get $table $mode $corner $check "$lane $kind"]]] }
                append row " "
            }
            puts $sink [string trimright $row]
        }
    }
}
puts $sink ""
puts $sink [format "%-18s %9s %9s %9s %9s %9s %9s %9s" "strip" all top outputs u_lane0 u_lane1 u_lane2 u_lane3]
foreach mode $modes {
    foreach {check side} $checks {
        foreach corner $corners {
            set row [format "%-18s" "$mode $check $corner"]
            foreach label {{strip all} {strip top} {strip outputs} {u_lane0 ends} {u_lane1 ends} {u_lane2 ends} {u_lane3 ends}} {
                append row [format " %9s" [cell [dict get $table $mode $corner $check $label]]]
            }
            puts $sink $row
        }
    }
}
if {"SS" in $corners} {
    puts $sink ""
    puts $sink [format "%-18s %-22s %9s %s" "places, setup SS" pattern registers [join [lmap mode $modes { format %9s $mode }] " "]]
    foreach {label pattern} $places {
        set row [format "%-18s %-22s %9s" $label $pattern [dict get $place_table $label registers]]
        foreach mode $modes { append row [format " %9s" [cell [dict get $place_table $label $mode]]] }
        puts $sink $row
    }
}
puts $sink ""
puts $sink "Top's own sign-off against the flat run, the worst of sign-off minus flat slack on one endpoint, in ps"
puts $sink [format "%-18s %-14s %9s %6s  %s" "mode check corner" class difference count endpoint]
foreach mode $modes {
    foreach {check side} $checks {
        foreach corner $corners {
            foreach class $classes {
                lassign [dict get $compare_table $mode $corner $check $class] count difference name
                set text [expr {[string is double -strict $difference] ? [format %+.1f $difference] : "-"}]
                puts $sink [format "%-18s %-14s %9s %6d  %s" "$mode $check $corner" $class $text $count $name]
            }
        }
    }
}
close $sink
puts [read [set channel [open $report_dir/tables.txt]]]
close $channel
puts "flat: [llength $modes] modes at [llength $corners] corners took [expr {[clock seconds] - $begun}] s on $threads threads a session"
puts "flat: $passed passed, $failed failed"
if {$failed} { exit 1 }
