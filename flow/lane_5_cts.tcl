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

# Take the memories' clock pins off the clock nets
# The tree builder would put the memories on a macro tree of their own and clock them well
# ahead of the flops, which costs hold buffers on every memory input.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { stage_fail "[$inst getName]/[[$iterm getMTerm] getName] has no clock" }
        lappend macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
if {[llength $macro_clocks] != 10} { stage_fail "expected 10 memory clock pins, found [llength $macro_clocks]" }
puts "clock tree: [llength $macro_clocks] memory clock pins taken off for the tree"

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
# so the memory is clocked with the flops around it.
set leaves [leaf_clock_buffers [$block findNet clk]]
set count 0
foreach entry $macro_clocks {
    lassign $entry inst_name pin_name net_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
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
    foreach leaf_pin [$nearest getITerms] {
        if {[$leaf_pin isInputSignal]} { [$copy findITerm [[$leaf_pin getMTerm] getName]] connect [$leaf_pin getNet] }
        if {[$leaf_pin isOutputSignal]} { [$copy findITerm [[$leaf_pin getMTerm] getName]] connect $net }
    }
    $iterm connect $net
    $copy setLocation {*}[$nearest getLocation]
    $copy setPlacementStatus PLACED
    puts [format "clock tree: %s/%s on a copy of %s, %.1f um away" $inst_name $pin_name [$nearest getName] [expr {$best / 1000.0}]]
    incr count
}
global_connect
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
check_scan_enable
check_macros
check_supplies
check_constraints
report_clock_tree 5_cts
check_spare_cells 5_cts
report_stage 5_cts
save_stage 5_cts
