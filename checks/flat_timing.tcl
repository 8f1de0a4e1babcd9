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
set modes {func bist shift}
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
# SS gives setup and FF gives hold. The result goes out as one line for the caller.
if {[info exists ::env(FLAT_MODE)]} {
    set mode $::env(FLAT_MODE)
    set corner $::env(FLAT_CORNER)
    set check [expr {$corner eq "SS" ? "setup" : "hold"}]
    foreach lib [corner_libs $corner] { read_liberty $lib }
    read_verilog [need $lane_out/layout/final.v]
    read_verilog [need $top_out/layout/final.v]
    link_design chk_top
    foreach lane $lanes { read_spef -path $lane [need $lane_out/parasitics/$corner.spef] }
    read_spef [need $top_out/parasitics/$corner.spef]
    set ::clock_tree_built 1
    read_sdc [need constraints/chk_top_$mode.sdc]
    set_propagated_clock [all_clocks]

    # Report the worst paths and hand the worst slack up
    file mkdir $report_dir
    set stem $report_dir/${mode}_${corner}
    report_parasitic_annotation > $stem.annotation.txt
    if {$check eq "setup"} {
        report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $stem.setup.txt
        set slack [worst_slack -max]
    } else {
        report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $stem.hold.txt
        set slack [worst_slack -min]
    }
    puts [format "flat: %s %s %s %.1f ps" $mode $corner $check $slack]
    return
}

# Time every mode at both corners and judge the slacks
foreach file [list $lane_out/layout/final.v $top_out/layout/final.v] { need $file }
foreach corner {SS FF} {
    need $lane_out/parasitics/$corner.spef
    need $top_out/parasitics/$corner.spef
}
set passed 0
set failed 0
foreach mode $modes {
    foreach corner {SS FF} {
        set ::env(FLAT_MODE) $mode
        set ::env(FLAT_CORNER) $corner
        puts "flat: timing $mode at $corner"
        if {[catch {exec sta -no_splash -threads $threads -exit $check_script 2>@1} output]} {
            puts $output
            error "the session for $mode at $corner failed"
        }
        if {![regexp -line {^flat: (\S+) (\S+) (setup|hold) (-?[0-9.]+) ps$} $output -> - - check slack]} {
            puts $output
            error "the session for $mode at $corner gave no slack"
        }
        if {$slack < 0} {
            incr failed
            puts "FAIL $check/$mode/$corner: $slack ps, see $report_dir/${mode}_${corner}.$check.txt"
        } else {
            incr passed
            puts "PASS $check/$mode/$corner: $slack ps"
        }
    }
}
puts "flat: $passed passed, $failed failed"
if {$failed} { exit 1 }
