# Lane abstract and timing views

source flow/lane_settings.tcl
source flow/lane_procs.tcl
source flow/handoff_procs.tcl
set_thread_count $threads
set corner $::env(LANE_VIEW_CORNER)
if {$corner ni {SS TT FF}} { stage_fail "LANE_VIEW_CORNER must be SS, TT or FF, not $corner" }
set view_dir [expr {[info exists ::env(LANE_VIEW_DIR)] ? $::env(LANE_VIEW_DIR) : "$build_dir/views"}]
file mkdir $view_dir

# Read the routed lane at this corner alone
# With several corners loaded, every view would take the slow corner's clock-to-output.
set slow_libs [lmap lib $slow_libs { string map [list _SS_ _${corner}_] $lib }]
set spef_file [expr {[info exists ::env(LANE_VIEW_SPEF)] ? $::env(LANE_VIEW_SPEF) : "$build_dir/final.spef"}]
read_kit
read_db $build_dir/7_eco.odb
read_spef $spef_file
puts "views: $build_dir/7_eco.odb and $spef_file at $corner, [llength $slow_libs] Liberty files"

# Read the functional constraints without the port drivers
set sdc_file $view_dir/chk_lane_views_$corner.sdc
write_view_constraints constraints/chk_lane_func.sdc $sdc_file
set layout_sdc $sdc_file
read_built_constraints

# Write the timing view
set lib_file $view_dir/chk_lane_$corner.lib
write_timing_model -library_name chk_lane_$corner -cell_name $design $lib_file
puts "views: $lib_file"

# Keep the memories off the output arcs
# The top derates those arcs by its 5% alone, short of the memories' 10%.
set memories [get_cells -quiet -filter "ref_name == $gear_master || ref_name == $fifo_master" *]
if {![llength $memories]} { stage_fail "no memory found in $design" }
set memory_outputs [find_timing_paths -from $memories -to [all_outputs] -unique_paths_to_endpoint -group_path_count 10]
if {[llength $memory_outputs]} { stage_fail "[llength $memory_outputs] output ports are reached from a memory, such as [get_full_name [[lindex $memory_outputs 0] pin]]" }
puts "views: no output port is reached from the [llength $memories] memories"

# Check the derates against a copy written without them
unset_timing_derate
write_timing_model -library_name chk_lane_$corner -cell_name $design $lib_file.underated
check_view_derates $lib_file $lib_file.underated
file delete $lib_file.underated

# Write the abstract once
# Every routing layer in use, M1 to M6, is blocked over the whole lane, so the top crosses it
# on M7 only and reaches the M5 ports from the spine edge.
if {[info exists ::env(LANE_VIEW_LEF)] && $::env(LANE_VIEW_LEF) ne ""} {
    set lef_file $::env(LANE_VIEW_LEF)
    write_abstract_lef -bloat_occupied_layers $lef_file
    trim_abstract $lef_file $abstract_layers
    puts "views: $lef_file, obstructions on [join $abstract_layers {, }]"
}
