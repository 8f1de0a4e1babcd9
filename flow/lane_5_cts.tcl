# Lane clock tree

source flow/lane_settings.tcl
source flow/lane_procs.tcl
set_thread_count $threads

# Read the detailed placement at both corners
read_kit_corners
read_db $build_dir/4_detail.odb
source_layout_hooks
set_dont_use $dont_use
read_constraints $layout_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_rc_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# Note the clock source of every memory and register pin, for this stage and the final one
set clock_sources [clock_sinks]
set file [open $build_dir/clock_sources.txt w]
puts $file $clock_sources
close $file

# Take the memories' clock pins off the clock nets
# The tree builder would put the memories on a macro tree of their own and clock them well
# ahead of the flops, which costs hold buffers on every memory input. A pin behind a clock
# gate stays on its gate, and the gate's clock pin comes off instead.
set block [ord::get_db_block]
set macro_clocks {}
set memory_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { stage_fail "[$inst getName]/[[$iterm getMTerm] getName] has no clock" }
        incr memory_pins
        lassign [clock_source $iterm] kind source
        if {$kind eq "gate"} {
            set gate [$block findInst $source]
            foreach sink [clock_gate_sinks $gate] {
                if {![[[$sink getInst] getMaster] isBlock]} { stage_fail "clock gate $source clocks registers beside a memory" }
            }
            set gate_clock [$gate findITerm CLK]
            if {[$gate_clock getNet] eq "NULL"} continue
            lappend macro_clocks [list $source CLK [[$gate_clock getNet] getName]]
            $gate_clock disconnect
            puts "clock tree: [$inst getName]/[[$iterm getMTerm] getName] stays on $source"
            continue
        }
        lappend macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
if {$memory_pins != 10} { stage_fail "expected 10 memory clock pins, found $memory_pins" }
puts "clock tree: [llength $macro_clocks] memory and gate clock pins taken off for the tree"

# Build the trees of clk and ring_clk
# The limit applies at the slow corner, where clock edges are about 1.4 times as slow as at
# the typical corner that sign-off holds to 60 ps. A tighter limit adds a level to the tree,
# and the 5% derates then cost the port paths more than the sharper edges gain.
set_max_transition -clock_path $clock_max_slew [all_clocks]
keep_spare_flops 0
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer
keep_spare_flops 1

# Hang each memory clock pin on the register tree
# Each pin gets a copy of the leaf buffer nearest to it, driven by that buffer's own input,
# so the memory is clocked with the flops around it. A gate instead drives its memory pin
# through the copy, which stands beside it, and takes the input of the buffer that drives the
# leaf, so that gate and copy stand in for two levels of the tree. Hung on a copy of the leaf
# with a buffer of its own behind it, the gate clocked the FIFO 38 ps later than the last
# release did at the slow corner, and hold repair put 229 more buffers on the FIFO's inputs.
set leaves [leaf_clock_buffers [$block findNet clk]]
set count 0
foreach entry $macro_clocks {
    lassign $entry inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} { set nearest $leaf; set best $distance }
    }
    if {$nearest eq ""} { stage_fail "no leaf buffer on the clk tree" }
    set copy [odb::dbInst_create $block [$nearest getMaster] "clkbuf_macro_$count"]
    set net [odb::dbNet_create $block "clknet_macro_$count"]
    $net setSigType CLOCK
    set leaf_input [lindex [lmap leaf_pin [$nearest getITerms] { if {[$leaf_pin isInputSignal]} { set leaf_pin } else continue }] 0]
    set copy_input [$copy findITerm [[$leaf_input getMTerm] getName]]
    set copy_output [$copy findITerm [[[$nearest findITerm Y] getMTerm] getName]]
    if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
        set output [$inst findITerm GCLK]
        set memory_net [$output getNet]
        $memory_net setSigType CLOCK
        $output disconnect
        $output connect $net
        $copy_input connect $net
        $copy_output connect $memory_net
        set upper [[$leaf_input getNet] getFirstOutput]
        set tap $leaf_input
        if {$upper ne "NULL"} {
            foreach pin [[$upper getInst] getITerms] {
                if {[$pin isInputSignal]} { set tap $pin }
            }
        }
        $iterm connect [$tap getNet]
        $copy setLocation {*}[$inst getLocation]
        set place "the input of [[$tap getInst] getName], ahead of"
    } else {
        $copy_input connect [$leaf_input getNet]
        $copy_output connect $net
        $iterm connect $net
        $copy setLocation {*}[$nearest getLocation]
        set place "a copy of"
    }
    $copy setPlacementStatus PLACED
    puts [format "clock tree: %s/%s on %s %s, %.1f um away" $inst_name $pin_name $place [$nearest getName] [expr {$best / 1000.0}]]
    incr count
}
global_connect
detailed_placement
clear_rail_ends $macro_halo $strong_driver_pattern
detailed_placement
check_placement

# Time the tree and move the port budgets to the mean arrival
read_built_constraints
estimate_parasitics -placement
report_clock_tree 5_cts_tree

# Repair setup at the slow corner and hold at the fast one
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement

# Check and report
estimate_parasitics -placement
check_clock_gates $clock_sources
check_scan_enable
check_macros
check_supplies
check_constraints
report_clock_tree 5_cts
report_gated_clocks 5_cts
report_fifo_read 5_cts
check_spare_cells 5_cts
report_stage 5_cts
save_stage 5_cts
