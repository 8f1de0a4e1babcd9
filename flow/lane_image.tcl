# Lane picture

set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4
set def_file $::env(LANE_IMAGE_DEF)
set image_file $::env(LANE_IMAGE_PNG)

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef} {
    read_lef $platform/lef/$lef
}
read_def $def_file

# Draw cells, macros, pins and the supply straps, without the rails and signal wires
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M2" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true

# Show the signal and clock wires of a routed lane
if {[info exists ::env(LANE_IMAGE_WIRES)] && $::env(LANE_IMAGE_WIRES)} {
    gui::set_display_controls "Layers/M2" visible true
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
}
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false

# Mark the spare groups
set spares [select -type Inst -name spare_* -highlight 0]
puts "image: $spares spare cells marked"

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
save_image -area $area -width 2400 $image_file
puts "image: $image_file"
