# Lane routing capacity count

source flow/lane_settings.tcl
source flow/lane_procs.tcl
source flow/capacity_procs.tcl
set_thread_count $threads

# Read a placed stage
set stage [expr {[info exists ::env(LANE_CAPACITY_STAGE)] ? $::env(LANE_CAPACITY_STAGE) : "6_groute"}]
set out_dir [expr {[info exists ::env(LANE_CAPACITY_OUT)] ? $::env(LANE_CAPACITY_OUT) : $build_dir}]
if {![file exists $build_dir/$stage.odb]} { stage_fail "no database at $build_dir/$stage.odb" }
if {![file isdirectory $out_dir]} { stage_fail "no output folder at $out_dir" }
read_kit
read_db $build_dir/$stage.odb
source_layout_hooks
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set layers {M2 M3 M4 M5 M6}
set causes {macros pin_access ports obstructions rails straps band_pair via_stacks}

# Collect the signal wires of a routed stage
set wires [capacity_wires]

# Route as the flow does and keep the router's segments
# LANE_CAPACITY_ADJUSTMENTS replaces the flow's adjustments, to count an earlier run as it was routed.
if {[info exists ::env(LANE_CAPACITY_ADJUSTMENTS)]} { set route_adjustments $::env(LANE_CAPACITY_ADJUSTMENTS) }
set segment_file $out_dir/${stage}_segments.txt
capacity_route $route_adjustments $segment_file
set gcell [capacity_gcell $segment_file]
set die [$block getDieArea]
set columns [expr {[$die dx] / $gcell}]
set rows [expr {[$die dy] / $gcell}]
puts [format "capacity: gcells of %.3f um, %d by %d" [expr {$gcell / double($dbu)}] $columns $rows]

# Regions: the band under the gear row, the logic area beside the FIFO and the east gear macro,
# over which the logic area's nets leave for the west
set gear_box {}
set fifo_box {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$name eq $gear_master} {
        if {![info exists east_box] || [$box xMax] > [lindex $east_box 2]} { set east_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        if {![llength $gear_box]} { set gear_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        lassign $gear_box x0 y0 x1 y1
        set gear_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } elseif {$name eq $fifo_master} {
        set fifo_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![llength $gear_box] || ![llength $fifo_box]} { stage_fail "gear row or FIFO not found" }
set regions [dict create \
    band [list [concat [gcell_span [$die xMin] [lindex $gear_box 2]] [gcell_span [$die yMin] [lindex $gear_box 1]]]] \
    logic [list [concat [gcell_span [lindex $gear_box 2] [lindex $fifo_box 0]] [gcell_span [lindex $gear_box 1] [lindex $gear_box 3]]]] \
    east_gear [list [concat [gcell_span [lindex $east_box 0] [lindex $east_box 2]] [gcell_span [lindex $gear_box 1] [lindex $gear_box 3]]]]]
capacity_print_regions $regions
set router_capacity [capacity_router $regions]

# Collect the fixed shapes by layer and cause
set shapes {}
foreach layer $layers { dict set shapes $layer {} }

# Add the grid: rails, straps, the band's M6 pair and the via stacks
# Patches that the grid adds around its stacks count with the stacks.
set band_top [lindex $gear_box 1]
foreach item [capacity_supply_boxes] {
    lassign $item layer type top x0 y0 x1 y1
    if {$type eq "VIA"} {
        set cause via_stacks
    } elseif {$type eq "FOLLOWPIN"} {
        set cause rails
    } elseif {$type ne "STRIPE"} {
        set cause via_stacks
    } elseif {$layer eq "M6" && $y1 <= $band_top} {
        set cause band_pair
    } else {
        set cause straps
    }
    add_shape $layer $cause $x0 $y0 $x1 $y1
}

# Add the macros, the ports and the routing obstructions
capacity_block_shapes [expr {round($macro_halo * $dbu)}] macros pin_access
capacity_port_shapes

# Count every gcell of the regions
capacity_tracks
set demand [capacity_demand $segment_file]
set csv [open $out_dir/${stage}_capacity.csv w]
puts $csv "region,layer,column,row,tracks,[join $causes ,],left,demand,routed"
capacity_count $regions $wires $demand $csv
close $csv

# Read the tracks that detailed routing took on the same placement, where given
if {[info exists ::env(LANE_CAPACITY_ROUTED)]} { capacity_read_routed $out_dir/$::env(LANE_CAPACITY_ROUTED)_capacity.csv }

# Report per layer
set report [open $out_dir/${stage}_capacity.txt w]
capacity_report $regions $report
close $report
puts "capacity: $out_dir/${stage}_capacity.txt and .csv written"
