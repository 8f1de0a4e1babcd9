# Lane layout settings

# Run
set design chk_lane
set build_dir [expr {[info exists ::env(LANE_BUILD)] ? $::env(LANE_BUILD) : "build/lane"}]
set threads [expr {[info exists ::env(LANE_THREADS)] ? $::env(LANE_THREADS) : 8}]
set layout_sdc constraints/chk_lane_layout.sdc

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef]
set slow_libs {}
foreach vt {LVT SLVT} {
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend slow_libs $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set gear_master fakeram_256x64
set fifo_master fakeregfile_128x64
set tap_master TAPCELL_ASAP7_75t_L
# Flops stay LVT, the threshold of the clock tree, so that their clock pins match, and FAx1,
# which is slow at the slow corner, stays out as in synthesis.
set dont_use {FAx1_* *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* DFFHQN*_SL DFFLQN*_SL SDFH*_SL SDFL* DFFASRHQN* DHL* DLL*}

# Floorplan
# One empty row at the north and south edges gives the outer rails room for their vias.
# The core top then lies at 192 rows (51.84 um), which puts the macro row's bottom edge
# (51.84 - 42.0 = 9.84) on the 48 nm M4 grid, so the macros' M4 pins fall on tracks.
# The width sets the utilization: synthesis of chk_lane gives 2,159 um2 of cells after the scan
# swap, which at 53% need 4,074 um2 of rows. 3,800 sites (205.2 um, also a whole number of
# M5 tracks) give that; the floorplan check reports the width whenever the area drifts.
set core_rows 191
set die_sites 3800
set core_margin $row_height
set die_width [expr {$die_sites * $site_width}]
set die_height [expr {($core_rows + 2) * $row_height}]
set core_top [expr {$die_height - $core_margin}]
set channel_width 8.0
# The keep-out leaves the macros' M4 pins and supply stripes free of cells.
set macro_halo 1.0
set port_window 60.0
set port_corner_gap 1.0
set port_step 0.216
set port_layers {M3 M5}
# Taps 20 um apart keep every cell within 30 um of one along both of its wells.
set tap_distance 20

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
# This offset keeps every M5 strap pair at least 0.26 um from a macro edge.
set m5_strap_offset 4.42
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.5

# Routing layers
set signal_layers M2-M6
set clock_layers M4-M6

# Placement
set place_density 0.62
set place_seed 1

# Scan
set scan_master_map {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_chains {clk 9 ring_clk 1}
set scan_max_length 400
