# Close-up of a metal-only change

# Stop with an error, since the GUI drops the status of exit
proc closeup_fail {message} {
    puts "ERROR: $message"
    error $message
}

# Check the inputs
set platform $::env(FLOW_HOME)/platforms/asap7
if {![info exists ::env(CHANGE_CLOSEUP_DEF)] || ![file exists $::env(CHANGE_CLOSEUP_DEF)]} { closeup_fail "CHANGE_CLOSEUP_DEF names no layout" }
if {![info exists ::env(CHANGE_CLOSEUP_PNG)]} { closeup_fail "CHANGE_CLOSEUP_PNG names no picture" }
set def_file $::env(CHANGE_CLOSEUP_DEF)
set image_file $::env(CHANGE_CLOSEUP_PNG)
set margin [expr {[info exists ::env(CHANGE_CLOSEUP_MARGIN)] ? $::env(CHANGE_CLOSEUP_MARGIN) : 3.0}]

# Read the lane
set_thread_count 2
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef} {
    read_lef $platform/lef/$lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the spare cells in use: a gate with an input off its group's tie net
set used {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_} [$inst getName] -> group] || [string match *_sdfh_* [$inst getName]]} continue
    set tie [$block findNet ${group}_tie]
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ne $tie} { lappend used $inst; break }
    }
}
if {![llength $used]} { closeup_fail "no spare cell in use in $def_file" }

# Highlight each used cell, its nets and the cells on them
set nets {}
set cells $used
foreach inst $used {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match spare_g*_tie [$net getName]]} continue
        if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
        foreach other [$net getITerms] { if {[lsearch -exact $cells [$other getInst]] < 0} { lappend cells [$other getInst] } }
    }
}
set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
}
# Give each net its own colour and name it at its driver, or at its load when a spare drives it
set group 2
foreach net $nets {
    gui::highlight_net [$net getName] $group
    incr group
    foreach pin [$net getITerms] {
        set box [[$pin getInst] getBBox]
        if {[lsearch -exact $used [$pin getInst]] >= 0} continue
        set driven [expr {[lsearch -exact $used [[$net getFirstOutput] getInst]] >= 0}]
        if {[$pin isOutputSignal] == $driven} continue
        set text [expr {$driven ? "[$net getName] into [[$pin getInst] getName]" : "[$net getName] from [[$pin getInst] getName]"}]
        gui::add_label [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) - 0.15}] $text
    }
    puts "closeup: net [$net getName], [llength [$net getITerms]] pins"
}
foreach inst $used {
    gui::highlight_inst [$inst getName] 1
    set box [$inst getBBox]
    gui::add_label [expr {[$box xMax] / double($dbu) + 0.2}] [expr {[$box yMax] / double($dbu) + 0.1}] [$inst getName]
    puts "closeup: spare [$inst getName] ([[$inst getMaster] getName])"
}
set area [list [expr {$x0 / double($dbu) - $margin}] [expr {$y0 / double($dbu) - $margin}] \
    [expr {$x1 / double($dbu) + $margin}] [expr {$y1 / double($dbu) + $margin}]]

# Draw the cells and the highlighted wires over dimmed routing
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
foreach layer {M7 V7 M8 V8 M9 V9 Pad} { gui::set_display_controls "Layers/$layer" visible false }
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
save_image -area $area -width 2400 $image_file
puts [format "closeup: %s, area %.1f %.1f %.1f %.1f um, %d cells on the changed nets" $image_file {*}$area [llength $cells]]
