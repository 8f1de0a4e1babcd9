# Top layout procedures

# Read the functional constraints and free the test controls
# Placement and repair then see the reset bypass and BIST paths, buffer scan_en as a tree
# and give the shift paths their hold repair. The sign-off modes hold these ports by case analysis.
proc read_top_constraints {} {
    global top_sdc
    read_constraints $top_sdc
    set test_controls [get_ports {test_mode mbist_mode scan_en}]
    unset_case_analysis $test_controls
    set_input_delay {*}[at_mean_arrival clk] -max 0 $test_controls
    set_input_delay {*}[at_mean_arrival clk] -min 0 $test_controls
    puts "constraints: test controls free for layout"
}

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

# Keep only the shapes on one layer as supply pins
# pdngen also makes pins of the rail ends on the die edge.
proc keep_supply_pins {layer_name} {
    foreach net_name {VDD VSS} {
        foreach bterm [[[ord::get_db_block] findNet $net_name] getBTerms] {
            set kept {}
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] eq $layer_name} {
                        lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
                odb::dbBPin_destroy $bpin
            }
            if {![llength $kept]} { stage_fail "no $layer_name pin left on $net_name" }
            foreach shape $kept {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin {*}$shape
                $bpin setPlacementStatus FIRM
            }
        }
    }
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

# Stitch the top's chains with the lane's stitch script
# The script numbers its chains from scan port 0, and the top's start at port 40, so its
# first port is set here until the script takes it as a setting.
proc stitch_top_chains {} {
    global scan_first_port
    set file [open flow/scan_stitch.tcl]
    set text [read $file]
    close $file
    set line "set port_index 0\n"
    if {[llength [regexp -all -inline -indices $line $text]] != 1} { stage_fail "flow/scan_stitch.tcl no longer sets its first port in one line" }
    uplevel #0 [string map [list $line "set port_index $scan_first_port\n"] $text]
}
