# Spine routing capacity count

source flow/top_settings.tcl
source flow/lane_procs.tcl
source flow/top_procs.tcl
source flow/capacity_procs.tcl
set_thread_count $threads
set capacity_edges owned
# The spine's wires are short and pass the straps' stacks with jogs: with no share held back,
# run T20's detailed route took 10.29 M4 tracks a gcell in the west port window, where 8.43 stay
# free over a strap pitch, and the shares counted from those 8.43 left all three placements
# congested at global route (T23 to T25). The spine's shares therefore start from each gcell's
# free tracks.
set capacity_free_measure left

# Check the stage, the views and the output folder
set stage [expr {[info exists ::env(TOP_CAPACITY_STAGE)] ? $::env(TOP_CAPACITY_STAGE) : "6_groute"}]
set out_dir [expr {[info exists ::env(TOP_CAPACITY_OUT)] ? $::env(TOP_CAPACITY_OUT) : $build_dir}]
if {![file exists $build_dir/$stage.odb]} { stage_fail "no database at $build_dir/$stage.odb" }
foreach view [concat $macro_lefs [lindex $slow_libs end]] {
    if {![file exists $view]} { stage_fail "no lane view at $view" }
}
if {![file isdirectory $out_dir]} { stage_fail "no output folder at $out_dir" }
if {[info exists ::env(TOP_CAPACITY_ROUTED)] && ![file exists $out_dir/$::env(TOP_CAPACITY_ROUTED)_capacity.csv]} {
    stage_fail "no capacity count of the routed stage at $out_dir/$::env(TOP_CAPACITY_ROUTED)_capacity.csv"
}
# TOP_CAPACITY_ADJUSTMENTS replaces the flow's adjustments, to count a run as it was routed.
if {[info exists ::env(TOP_CAPACITY_ADJUSTMENTS)]} { set route_adjustments $::env(TOP_CAPACITY_ADJUSTMENTS) }
if {[catch {llength $route_adjustments} length] || $length % 2} { stage_fail "adjustments '$route_adjustments' are not layer and share pairs" }
foreach {layer adjustment} $route_adjustments {
    if {![string is double -strict $adjustment] || $adjustment < 0 || $adjustment > 1} { stage_fail "adjustment '$adjustment' of $layer is not a share from 0 to 1" }
}

# Read the stage
read_kit
read_db $build_dir/$stage.odb
source_layout_hooks
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set layers {M2 M3 M4 M5 M6}
set causes {lanes pin_access ports obstructions rails straps m6_straps strap_stacks upper_stacks cells}

# Collect the signal wires of a routed stage
set wires [capacity_wires]

# Route as the flow does and keep the router's segments
set segment_file $out_dir/${stage}_segments.txt
capacity_route $route_adjustments $segment_file
set gcell [capacity_gcell $segment_file]
set die [$block getDieArea]
set columns [expr {[$die dx] / $gcell}]
set rows [expr {[$die dy] / $gcell}]
puts [format "capacity: gcells of %.3f um, %d by %d" [expr {$gcell / double($dbu)}] $columns $rows]

# Find the spine, the channel and the port windows from the lanes
set lanes [lane_instances]
if {[llength $lanes] != 4} { stage_fail "expected 4 lanes, found [llength $lanes]" }
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_low [$die yMin]
set spine_high [$die yMax]
set channel_low [$die xMin]
set channel_high [$die xMax]
set windows {}
foreach lane $lanes {
    set box [$lane getBBox]
    if {[$box yMax] <= $middle_y} { set spine_low [expr {max($spine_low, [$box yMax])}] }
    if {[$box yMin] >= $middle_y} { set spine_high [expr {min($spine_high, [$box yMin])}] }
    set side [expr {[$box xMax] <= $middle_x ? "west" : "east"}]
    if {$side eq "west"} { set channel_low [expr {max($channel_low, [$box xMax])}] } else { set channel_high [expr {min($channel_high, [$box xMin])}] }
    foreach iterm [$lane getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {![dict exists $windows $side]} { dict set windows $side [list [$pin xMin] [$pin xMax]] }
        lassign [dict get $windows $side] x0 x1
        dict set windows $side [list [expr {min($x0, [$pin xMin])}] [expr {max($x1, [$pin xMax])}]]
    }
}
if {$spine_low >= $spine_high || $spine_low == [$die yMin] || $spine_high == [$die yMax]} { stage_fail "no spine between the lanes" }
if {$channel_low >= $channel_high} { stage_fail "no channel between the west and the east lanes" }
if {[dict size $windows] != 2} { stage_fail "the lanes' signal pins were not found on both sides" }
puts [format "capacity: spine y %.3f to %.3f um, channel x %.3f to %.3f um, port windows x %.3f to %.3f and %.3f to %.3f um" \
    {*}[lmap value [concat $spine_low $spine_high $channel_low $channel_high [dict get $windows west] [dict get $windows east]] { expr {$value / double($dbu)} }]]

# Regions: the port windows, the channel and the rest of the spine over the rows of whole gcells,
# and the rows of gcells that the lanes' edges cut, where the lanes' pins stand
lassign [gcell_span $spine_low $spine_high] r0 r1

# Gcell columns that a stretch of x touches
proc column_span {low high} {
    return [list [expr {$low / $::gcell}] [expr {($high + $::gcell - 1) / $::gcell - 1}]]
}
set named [dict create \
    west_window [column_span {*}[dict get $windows west]] \
    channel [column_span $channel_low $channel_high] \
    east_window [column_span {*}[dict get $windows east]]]
set regions {}
set rest {}
set next 0
foreach item [lsort -integer -index 0 [lmap {region span} $named { list [lindex $span 0] $region }]] {
    set region [lindex $item 1]
    lassign [dict get $named $region] c0 c1
    if {$c0 < $next} { stage_fail "$region overlaps the region west of it" }
    if {$c0 > $next} { lappend rest [list $next [expr {$c0 - 1}] $r0 $r1] }
    dict set regions $region [list [list $c0 $c1 $r0 $r1]]
    set next [expr {$c1 + 1}]
}
if {$next < $columns} { lappend rest [list $next [expr {$columns - 1}] $r0 $r1] }
dict set regions rest $rest
set groups {}
dict for {region spans} $regions { dict set groups $region inner }
if {$spine_high % $gcell} { dict set regions north_edge [list [list 0 [expr {$columns - 1}] [expr {$r1 + 1}] [expr {$r1 + 1}]]] }
if {$spine_low % $gcell} { dict set regions south_edge [list [list 0 [expr {$columns - 1}] [expr {$r0 - 1}] [expr {$r0 - 1}]]] }
foreach region {north_edge south_edge} { dict set groups $region $region }
capacity_print_regions $regions
set router_capacity [capacity_router $regions]

# Collect the fixed shapes by layer and cause
set shapes {}
foreach layer $layers { dict set shapes $layer {} }

# Add the grid: rails, M5 straps, M6 straps and the via stacks
# The stacks from the rails to the M5 straps and the patches on their landings count apart from
# the M5-M6 and M6-M7 vias above them.
set supply_boxes [capacity_supply_boxes]
foreach item $supply_boxes {
    lassign $item layer type top x0 y0 x1 y1
    if {$type eq "VIA"} {
        set level [[$tech findLayer $top] getRoutingLevel]
        set cause [expr {$level <= 2 ? "rails" : ($level <= 5 ? "strap_stacks" : "upper_stacks")}]
    } elseif {$type eq "FOLLOWPIN"} {
        set cause rails
    } elseif {$type eq "STRIPE"} {
        set cause [expr {$layer eq "M6" ? "m6_straps" : "straps"}]
    } else {
        set cause [expr {[[$tech findLayer $layer] getRoutingLevel] <= 5 ? "strap_stacks" : "upper_stacks"}]
    }
    add_shape $layer $cause $x0 $y0 $x1 $y1
}

# Add the lanes, the ports and the routing obstructions
capacity_block_shapes [expr {round($lane_halo * $dbu)}] lanes pin_access
capacity_port_shapes

# Add the cells' own shapes above M1
set cell_parts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {![dict exists $cell_parts $name]} {
        set parts {}
        foreach part [$master getObstructions] { lappend parts $part }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] { lappend parts {*}[$mpin getGeometry] }
        }
        dict set cell_parts $name [lmap part $parts {
            if {[$part getTechLayer] eq "NULL" || [[$part getTechLayer] getName] ni $layers} continue
            set part
        }]
    }
    foreach part [dict get $cell_parts $name] {
        add_shape [[$part getTechLayer] getName] cells {*}[capacity_place $inst $part]
    }
}

# Count every gcell of the regions
capacity_tracks
set demand [capacity_demand $segment_file]
set csv [open $out_dir/${stage}_capacity.csv w]
puts $csv "region,layer,column,row,tracks,[join $causes ,],left,demand,routed"
capacity_count $regions $wires $demand $csv $groups
close $csv

# Read the tracks that detailed routing took on the same placement, where given
if {[info exists ::env(TOP_CAPACITY_ROUTED)]} {
    capacity_read_routed $out_dir/$::env(TOP_CAPACITY_ROUTED)_capacity.csv
    set missing [llength [lmap key [dict keys $gcell_counts] { if {[dict exists $routed_gcells $key]} continue; set key }]]
    if {$missing || [dict size $routed_gcells] != [dict size $gcell_counts]} {
        stage_fail "the routed count has [dict size $routed_gcells] gcells, $missing of this count's [dict size $gcell_counts] missing"
    }
}
set have_routed [expr {$routed || [dict size $routed_gcells]}]
proc gcell_routed {key} {
    if {$::routed} { return [dict get $::gcell_counts $key routed] }
    if {[dict exists $::routed_gcells $key]} { return [dict get $::routed_gcells $key] }
    return 0
}

# Report per layer
set report [open $out_dir/${stage}_capacity.txt w]
puts $report [format "capacity: %s of %s, gcells of %.3f um" $stage $build_dir [expr {$gcell / double($dbu)}]]
capacity_print_regions $regions $report
capacity_report $regions $report
proc say {text} {
    foreach channel [list stdout $::report] { puts $channel $text }
}

# Write the shares as layer adjustments
# Each layer holds back the largest share of the spine's regions. The lanes block M1 to M6
# everywhere else, so a layer adjustment acts on the spine and the channel alone. A region
# adjustment cost the gcells at its box's first row and column more than the share: boxes that
# abut left 7 and 9 edges over at x 225.7 um (T28, T29), and one box over the spine left 3 to 6
# in the row below it at the channel (T49, T50, T52). The rows that the lanes' edges cut are not
# counted, since the router adds tracks there for the lanes' pins.
set adjustments {}
foreach layer $layers {
    set largest 0
    dict for {region spans} $regions {
        if {[dict get $groups $region] ne "inner"} continue
        set share [keep_back $region $layer [region_gcells $spans] [dict get $totals $region $layer edges]]
        if {$share ne "-" && $share > $largest} { set largest $share }
    }
    lappend adjustments [format "set_global_routing_layer_adjustment %s %s" $layer $largest]
}
if {!$routed && [dict size $routed_totals]} {
    set file [open $out_dir/${stage}_spine_adjustments.tcl w]
    puts $file "# Spine shares counted by flow/top_capacity.tcl on $build_dir/$stage.odb"
    puts $file [join $adjustments \n]
    close $file
    say "capacity: shares as layer adjustments, in $out_dir/${stage}_spine_adjustments.tcl"
    foreach line $adjustments { say "  $line" }
}

# Mark the gcell columns under M5 and M7 straps
set strap_columns {M5 {} M7 {}}
foreach item $supply_boxes {
    lassign $item layer type top x0 y0 x1 y1
    if {$type ne "STRIPE" || $layer ni {M5 M7} || $y1 <= $spine_low || $y0 >= $spine_high} continue
    for {set column [expr {$x0 / $gcell}]} {$column <= ($x1 - 1) / $gcell} {incr column} { dict set strap_columns $layer $column 1 }
}
proc strap_column {layer column} { dict exists $::strap_columns $layer $column }

# Compare the columns under M5 straps with the others, inner rows only
set inner [dict keys [dict filter $groups value inner]]
say "capacity: M5 strap columns against the others (tracks a gcell, inner rows)"
say [format "%-12s %-6s %7s %7s %7s %7s %9s %9s %8s %8s %8s %8s" region layer columns straps left_s left_o through_s through_o demand_s demand_o routed_s routed_o]
foreach region $inner {
    foreach layer {M2 M3 M4} {
        set sums {}
        foreach kind {s o} { foreach name {gcells left through demand routed} { dict set sums "$kind $name" 0 } }
        set region_columns {}
        foreach span [dict get $regions $region] {
            lassign $span c0 c1 r0 r1
            for {set column $c0} {$column <= $c1} {incr column} {
                lappend region_columns $column
                set kind [expr {[strap_column M5 $column] ? "s" : "o"}]
                for {set row $r0} {$row <= $r1} {incr row} {
                    set key "$layer $column $row"
                    dict incr sums "$kind gcells"
                    foreach name {left through demand} { dict incr sums "$kind $name" [dict get $gcell_counts $key $name] }
                    dict incr sums "$kind routed" [gcell_routed $key]
                }
            }
        }
        set values {}
        foreach name {left through demand routed} {
            foreach kind {s o} {
                set gcells [dict get $sums "$kind gcells"]
                if {$gcells && ($name ne "routed" || $have_routed)} {
                    lappend values [format %.2f [expr {[dict get $sums "$kind $name"] / double($gcells)}]]
                } else {
                    lappend values -
                }
            }
        }
        say [format "%-12s %-6s %7d %7d %7s %7s %9s %9s %8s %8s %8s %8s" $region $layer [llength $region_columns] \
            [llength [lmap column $region_columns { if {![strap_column M5 $column]} continue; set column }]] {*}$values]
    }
}

# Write the count per gcell column along the spine, inner rows only
set file [open $out_dir/${stage}_spine_columns.csv w]
puts $file "column,x0_um,x1_um,region,m5_strap,m7_strap,[join [lmap layer $layers { join [lmap name {tracks left through demand routed} { string cat $layer _ $name }] , }] ,]"
set narrowest {}
foreach region $inner {
    foreach span [dict get $regions $region] {
        lassign $span c0 c1 r0 r1
        for {set column $c0} {$column <= $c1} {incr column} {
            set fields [list $column [format %.3f [expr {$column * $gcell / double($dbu)}]] [format %.3f [expr {($column + 1) * $gcell / double($dbu)}]] \
                $region [strap_column M5 $column] [strap_column M7 $column]]
            foreach layer $layers {
                set sums {tracks 0 left 0 through 0 demand 0 routed 0}
                for {set row $r0} {$row <= $r1} {incr row} {
                    set key "$layer $column $row"
                    foreach name {tracks left through demand} { dict incr sums $name [dict get $gcell_counts $key $name] }
                    dict incr sums routed [gcell_routed $key]
                }
                if {!$have_routed} { dict set sums routed "" }
                lappend fields {*}[dict values $sums]
                # Keep each region's column with the least free across it on each horizontal layer
                if {![dict get $horizontal $layer]} continue
                set through [dict get $sums through]
                set load [dict get $sums [expr {$routed ? "routed" : "demand"}]]
                if {![dict exists $narrowest "$region $layer"] || $through < [lindex [dict get $narrowest "$region $layer"] 1]} {
                    dict set narrowest "$region $layer" [list $column $through $load]
                }
            }
            puts $file [join $fields ,]
        }
    }
}
close $file
say "capacity: narrowest column of each region (tracks across the inner rows; load is [expr {$routed ? {the detailed route's} : {the global route's}}])"
say [format "%-12s %-6s %9s %8s %8s" region layer x_um through load]
dict for {key value} $narrowest {
    lassign $value column through load
    say [format "%-12s %-6s %9.2f %8d %8d" {*}$key [expr {$column * $gcell / double($dbu)}] $through $load]
}

# Profile the port windows by row, from the north edge down
say "capacity: port windows by row (left, then demand or routed, tracks a gcell)"
say [format "%-12s %5s %15s %s" region row y_um [join [lmap layer {M2 M3 M4 M5} { format "%13s" $layer }] ""]]
foreach region {west_window east_window} {
    lassign [lindex [dict get $regions $region] 0] c0 c1
    set row_list [list [expr {$r1 + 1}]]
    for {set row $r1} {$row >= $r0} {incr row -1} { lappend row_list $row }
    lappend row_list [expr {$r0 - 1}]
    foreach row $row_list {
        if {![dict exists $gcell_counts "M2 $c0 $row"]} continue
        set line [format "%-12s %5d %7.2f-%7.2f" $region $row [expr {$row * $gcell / double($dbu)}] [expr {($row + 1) * $gcell / double($dbu)}]]
        foreach layer {M2 M3 M4 M5} {
            set left 0
            set load 0
            for {set column $c0} {$column <= $c1} {incr column} {
                set key "$layer $column $row"
                incr left [dict get $gcell_counts $key left]
                incr load [expr {$routed ? [gcell_routed $key] : [dict get $gcell_counts $key demand]}]
            }
            set count [expr {$c1 - $c0 + 1}]
            append line [format " %6.2f %6.2f" [expr {$left / double($count)}] [expr {$load / double($count)}]]
        }
        say $line
    }
}
close $report
puts "capacity: $out_dir/${stage}_capacity.txt, .csv and ${stage}_spine_columns.csv written"
