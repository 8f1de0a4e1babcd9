# Strip abstract and timing views

source flow/top_settings.tcl
source flow/lane_procs.tcl
source flow/handoff_procs.tcl
set_thread_count $threads
set strip_dir [expr {[info exists ::env(TOP_VIEW_DIR)] ? $::env(TOP_VIEW_DIR) : "$build_dir/strip"}]
file mkdir $strip_dir

# Write the abstract in a session of its own
# Every routing layer that the strip uses is blocked over the whole strip, so the chip
# reaches the edge ports and the M9 supply straps only.
if {[info exists ::env(TOP_VIEW_LEF)] && $::env(TOP_VIEW_LEF) ne ""} {
    set lef_file $::env(TOP_VIEW_LEF)
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_db $build_dir/7_eco.odb
    write_abstract_lef -bloat_occupied_layers $lef_file
    set routing_layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} { lappend routing_layers [$layer getName] }
    }
    trim_abstract $lef_file $routing_layers
    set pins [llength [[ord::get_db_block] getBTerms]]
    puts "views: $lef_file, $pins pins, obstructions on the routing layers in use"
    exit 0
}

# Read the routed top at this corner alone, with the lanes' views of the same corner
set corner $::env(TOP_VIEW_CORNER)
if {$corner ni {SS TT FF}} { stage_fail "TOP_VIEW_CORNER must be SS, TT or FF, not $corner" }
set spef_file [expr {[info exists ::env(TOP_VIEW_SPEF)] ? $::env(TOP_VIEW_SPEF) : "$build_dir/final.spef"}]
set slow_libs [lmap lib $slow_libs { regsub {_SS([_.])} $lib "_${corner}\\1" }]
# Take the lanes' views from another folder where one is given
if {[info exists ::env(TOP_VIEW_LANE_DIR)]} {
    set slow_libs [lmap lib $slow_libs { string map [list $view_dir/ $::env(TOP_VIEW_LANE_DIR)/] $lib }]
}
read_kit
read_db $build_dir/7_eco.odb
read_spef $spef_file
puts "views: $build_dir/7_eco.odb and $spef_file at $corner, [llength $slow_libs] Liberty files"

# Read the functional constraints without the port drivers
set sdc_file $strip_dir/chk_top_views_$corner.sdc
write_view_constraints constraints/chk_top_func.sdc $sdc_file
set layout_sdc $sdc_file
read_built_constraints

# Write the timing view
set lib_file $strip_dir/chk_top_$corner.lib
write_timing_model -library_name chk_top_$corner -cell_name $design $lib_file
puts "views: $lib_file"

# Check the derates against a copy written without them
unset_timing_derate
write_timing_model -library_name chk_top_$corner -cell_name $design $lib_file.underated
check_view_derates $lib_file $lib_file.underated
file delete $lib_file.underated
