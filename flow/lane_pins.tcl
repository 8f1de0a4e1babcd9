# Lane port placement

# Order the ports west to east along the spine edge, following the data flow: the ingress
# bytes spread west to the gear macros, the ring and test ports sit in the middle, and the
# descriptors leave from the FIFO at the east end.
set port_groups {
    in_tdata[*] in_tkeep[*] in_tlast in_tvalid in_tready
    bist_start bist_done bist_fail[*]
    rst_n clk
    test_mode mbist_mode scan_en scan_in[*] scan_out[*]
    ring_clk ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]
    desc_tready desc_tvalid desc_tdata[*]
}
set ordered {}
foreach pattern $port_groups {
    set names [lmap port [get_ports $pattern] { get_full_name $port }]
    if {![llength $names]} { stage_fail "no port matches $pattern" }
    foreach name [lsort -dictionary $names] {
        if {$name ni $ordered} { lappend ordered $name }
    }
}
set all_ports [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]
set missing [lmap name $all_ports { if {$name in $ordered} continue; set name }]
if {[llength $missing]} { stage_fail "ports with no place in the order: $missing" }

# Find the supply straps near the spine edge
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_length 0.3
set blocked {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire yMin] > $pin_length * $dbu || [[$wire getTechLayer] getName] ne $port_layer} continue
            lappend blocked [list [expr {[$wire xMin] / double($dbu) - 0.1}] [expr {[$wire xMax] / double($dbu) + 0.1}]]
        }
    }
}

# Start the ports east of the macro row and its keep-out
# A port under the macro row entered the band there, whose east end has no routing to spare.
set macro_row_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gear_master} continue
    set macro_row_east [expr {max($macro_row_east, [[$inst getBBox] xMax] / double($dbu))}]
}
if {$macro_row_east == 0} { stage_fail "no $gear_master placed before the ports" }
set x [expr {max($die_width - $port_window, $macro_row_east + $macro_halo) + $port_corner_gap}]
set x_first $x
set x_last [expr {$die_width - $port_corner_gap}]

# Place the ports on M5 tracks, clear of the straps
# Only M5 keeps its tracks in step in every orientation of the lane at the top.
foreach name $ordered {
    while 1 {
        set track_x [expr {$port_track_offset + round(($x - $port_track_offset) / $port_track_pitch) * $port_track_pitch}]
        set clear 1
        foreach span $blocked {
            if {$track_x > [lindex $span 0] && $track_x < [lindex $span 1]} { set clear 0 }
        }
        set x [expr {$x + $port_step}]
        if {$clear} break
        if {$x > $x_last} { stage_fail "the port window is full at $name" }
    }
    if {$track_x > $x_last} { stage_fail "the port window is full at $name" }
    place_pin -pin_name $name -layer $port_layer -location [list $track_x [expr {$pin_length / 2}]] \
        -pin_size [list $port_pin_width $pin_length]
}
puts [format "pins: %d ports from x %.3f to %.3f on %s" [llength $ordered] $x_first $track_x $port_layer]
