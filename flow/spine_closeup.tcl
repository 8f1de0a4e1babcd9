# Spine close-up picture

# Stop with an error, since the GUI drops the status of exit
proc closeup_fail {message} {
    puts "ERROR: $message"
    error $message
}

# Check the inputs
set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/top"}]
set stage [expr {[info exists ::env(SPINE_CLOSEUP_STAGE)] ? $::env(SPINE_CLOSEUP_STAGE) : "7_route"}]
set def_file $build_dir/$stage.def
set lane_lef $build_dir/views/chk_lane.lef
if {![info exists ::env(SPINE_CLOSEUP_PNG)]} { closeup_fail "SPINE_CLOSEUP_PNG names no picture" }
set image_file $::env(SPINE_CLOSEUP_PNG)
if {![file exists $def_file]} { closeup_fail "no layout at $def_file" }
if {![file exists $lane_lef]} { closeup_fail "no lane abstract at $lane_lef" }
if {![file isdirectory [file dirname $image_file]]} { closeup_fail "no folder for $image_file" }
set area [expr {[info exists ::env(SPINE_CLOSEUP_AREA)] ? $::env(SPINE_CLOSEUP_AREA) : "230 48 252 64"}]
if {[llength $area] != 4 || [llength [lmap value $area { if {![string is double -strict $value]} continue; set value }]] != 4} {
    closeup_fail "area '$area' is not four numbers x0 y0 x1 y1 in microns"
}
lassign $area x0 y0 x1 y1
if {$x0 >= $x1 || $y0 >= $y1} { closeup_fail "area '$area' is empty" }
set drc_file [expr {[info exists ::env(SPINE_CLOSEUP_DRC)] ? $::env(SPINE_CLOSEUP_DRC) : ""}]
if {$drc_file ne "" && ![file exists $drc_file]} { closeup_fail "no router report at $drc_file" }

# Read the layout with the lane abstract
set_thread_count 2
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef} {
    read_lef $platform/lef/$lef
}
read_lef $lane_lef
read_def $def_file
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
if {$x0 < 0 || $y0 < 0 || $x1 * $dbu > [$die xMax] || $y1 * $dbu > [$die yMax]} { closeup_fail "area '$area' leaves the die" }

# Draw M2 to M7 with the supply grid, the signal wires and the lanes' pins
# M1 holds the cells' own shapes and M8 and M9 would hide the rest. The lanes' obstructions
# cover M1 to M6, so they stay hidden while the lanes' pins are drawn.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
foreach layer {M1 V1 M8 V8 M9 V9 Pad} { gui::set_display_controls "Layers/$layer" visible false }
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Misc/Highlight selected" visible true
gui::set_display_controls "Misc/Detailed view" visible true


# Count the routed nets and name the lanes beside the area
set wires 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr wires }
}
puts "closeup: $stage, $wires nets with wires"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $x0 * $dbu || [$box xMin] >= $x1 * $dbu || [$box yMax] <= $y0 * $dbu || [$box yMin] >= $y1 * $dbu} continue
    set edge [expr {([$box yMin] >= $y0 * $dbu ? [$box yMin] : [$box yMax]) / double($dbu)}]
    gui::add_label [expr {$x0 + 0.3}] [expr {$edge + ($edge > ($y0 + $y1) / 2 ? 0.6 : -0.9)}] [$inst getName]
}

# Load the router's violations as markers
if {$drc_file ne ""} {
    set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] "Detailed route" $drc_file]
    if {$category eq "NULL"} { closeup_fail "$drc_file could not be read as a router report" }
    set file [open $drc_file]
    set violations [regexp -all -inline {violation type: (\S+)[^\n]*\n[^\n]*\n\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer (\S+)} [read $file]]
    close $file
    if {[$category getMarkerCount] != [llength $violations] / 7} {
        closeup_fail "$drc_file lists [expr {[llength $violations] / 7}] violations, the viewer read [$category getMarkerCount]"
    }

    # Name each violation in the area beside its marker, a line lower where names would overlap
    set count 0
    set placed {}
    foreach {match type a0 b0 a1 b1 layer} [lsort -stride 7 -index 3 -real $violations] {
        if {$a1 < $x0 || $a0 > $x1 || $b1 < $y0 || $b0 > $y1} continue
        incr count
        set x [expr {$a1 + 0.1}]
        set y [expr {($b0 + $b1) / 2}]
        while {[llength [lmap spot $placed { if {abs([lindex $spot 0] - $x) > 3.0 || abs([lindex $spot 1] - $y) > 0.35} continue; set spot }]]} {
            set y [expr {$y - 0.35}]
        }
        lappend placed [list $x $y]
        gui::add_label $x $y "$layer [regsub {^Lef58} $type {}]"
    }
    gui::select_marker_category $category
    puts "closeup: [$category getMarkerCount] violations in $drc_file, $count in the area"
}

# Save the grid and pins alone, then with the signal wires
# The wires hide most of the M5 straps and their stacks, so a routed stage gets both pictures.
if {$wires} {
    set grid_file [file rootname $image_file]_grid.png
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    save_image -area [list $x0 $y0 $x1 $y1] -width 2400 $grid_file
    puts "closeup: $grid_file"
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
}
save_image -area [list $x0 $y0 $x1 $y1] -width 2400 $image_file
puts "closeup: $image_file"
