# Synthesis of one level

# Read the arguments: top, constraints, output folder, threads and sources
lassign $argv top sdc out_dir threads
set sources [lrange $argv 4 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
file mkdir $out_dir
set_thread_count $threads
puts "synth: $top, [llength $sources] sources, $threads threads"

# Read the slow corner, LVT first so that its time unit counts, then SLVT, macros last
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef

# Bar cells
# DFFHQx4 has no scan twin, and SDFH flops come in by the scan swap after the floorplan.
# Flops stay LVT because the scan swap and the clock tree keep the flops' own threshold.
# Clock gates are only those that the RTL instantiates.
# FAx1 is slow at the slow corner: the carry-save rows are built from XOR and majority cells.
set_dont_use {FAx1_* *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DFFHQN*_SL DFFLQN*_SL DFFASRHQN* DHL* DLL*}

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Elaborate and constrain
set includes [lsort -unique [lmap source $sources { file dirname $source }]]
read_rtl -top $top {*}[concat {*}[lmap folder $includes { list -include $folder }]] {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' mean clock arrival, not from the clock port,
# so the clocks are timed as ideal here.
set_clock_latency 0 [all_clocks]

# Build
synthesize -effort high -stages $out_dir/stages

# Write the netlist and its counts
write_netlist $out_dir/synth.v
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
puts "synth: netlist in $out_dir/synth.v"
