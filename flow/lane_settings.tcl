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
# The core top lies at 184 rows (49.68 um), which puts the macro row's bottom edge
# (49.68 - 42.0 = 7.68) on the 48 nm M4 grid, so the macros' M4 pins fall on tracks.
# The width sets the utilization: the lane's 2,160 um2 of cells after the scan swap need
# 4,075 um2 of rows at 53%. 3,968 sites (214.272 um) give that and are a whole number of
# M5 tracks, so the mirrored copies keep their pins on tracks. The floorplan check reports the
# width whenever the area drifts.
set core_rows 183
set die_sites 3968
set core_margin $row_height
set die_width [expr {$die_sites * $site_width}]
set die_height [expr {($core_rows + 2) * $row_height}]
set core_top [expr {$die_height - $core_margin}]
set channel_width 8.0
# The keep-out leaves the macros' M4 pins and supply stripes free of cells.
set macro_halo 1.0
# Buffers and inverters of drive 4 and more, kept off the rail ends beside the macros
set strong_driver_pattern {^(BUF|INV)x([4-9]|[1-9][0-9])}
# The grid keeps its M4-M5 vias this far from the FIFO's west edge, where its pins are.
set fifo_pin_clearance 0.15
set port_window 60.0
set port_corner_gap 1.0
# Three M5 tracks a port leave two free tracks between pins, and the 213 ports then fit
# between the straps within the window.
set port_step 0.144
set port_layer M5
set port_track_offset 0.012
set port_track_pitch 0.048
set port_pin_width 0.024
# Taps 20 um apart keep every cell within 30 um of one along both of its wells.
set tap_distance 20

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
# The band under the macro row is 7.68 um high and carries the ingress bytes west and the
# carry-save chain east, mostly on M2, M4 and M6, and the macro row's read data cross its
# east edge on M6. M6 straps every 5.4 um from the band up, or the rails' via stacks to M5
# straps every 1.8 um, whose M3 and M4 landings stand at every strap, took enough of those
# tracks to overflow the global route or leave over a thousand violations after detailed
# routing. The M5 straps therefore stand every 2.7 um, one M6 pair runs along the band's
# bottom edge, and the other M6 pairs stand every 8.1 um over the macro row. The lane's
# drop was 0.44% of its 0.5% share in that grid, with its worst points at the west ends of
# the pin channels' rows, which reach only the channel's M5 straps.
set m5_strap_pitch 2.7
# This offset keeps every M5 strap pair at least 0.15 um from a macro edge.
set m5_strap_offset 0.822
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 8.1
set m6_strap_offset 8.0
set m6_band_strap_offset 0.5

# Routing layers
set signal_layers M2-M6
set clock_layers M4-M6

# Placement
# With the counted shares held back, seeds 1, 2 and 3 routed globally without overflow at 0.60
# on release 1.3's netlist (runs K47 to K49). At 0.62 seed 1 left edges short in pin channel 4
# (K35), and at 0.58 the placer spreads the byte positions' logic into the band, which leaves 31
# edges short (K50). On release 1.5's netlist seeds 1 and 2 each leave one gcell edge one track
# over the held-back share, and seed 3 routes without overflow (runs K51 to K53).
set place_density 0.60
set place_seed 3

# Take another density or seed for a margin run
if {[info exists ::env(LANE_PLACE_DENSITY)]} { set place_density $::env(LANE_PLACE_DENSITY) }
if {[info exists ::env(LANE_PLACE_SEED)]} { set place_seed $::env(LANE_PLACE_SEED) }

# Clock tree
# The tree's wires are priced on M5, where the router lays them, rather than by the
# platform's estimate for clock wires, which is nearly three times as resistive.
set clock_rc_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_slew 60
set macro_clock_pins {clk wclk rclk}
set clock_gate_pattern ICG*
# The FIFO clocks each port only in the cycles that use it, so both pins must stay behind
# their gates whatever the tree builder does.
set gated_macro_clock_pins {u_fifo.u_macro/wclk u_fifo.u_macro/rclk}

# Clock reports
# The FIFO's read data into the queue's output register, the lane's descriptor output
set fifo_read_pins {u_fifo.u_macro/rdata_out*}
set output_register_cells {u_queue.out_data*}

# Abstract
set abstract_layers {M1 M2 M3 M4 M5 M6}

# Global route
# The shares that detailed routing cannot use are held back. Counted a gcell in the band under
# the macro row, the router sees about the tracks that are free, but a route across the band
# finds fewer: the stacks' M4 landings cut the tracks beside every rail once a strap pitch, and
# detailed routing spends tracks inside each gcell (specification, Floorplan). The shares are
# those that flow/lane_capacity.tcl counts on this lane routed without any (run K46). A global
# route without overflow at these shares leaves the band's detailed route that margin.
set route_adjustments {M2-M6 0.0 M3 0.11 M4 0.27 M5 0.11}
set route_congestion_iterations 100

# Detailed route
set route_bottom_layer M2
set route_top_layer M6
set route_iterations 64
set route_seed 0
set physical_only_masters {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Timing repair
set setup_margin 25
set hold_margin 10
# The ECO stage repairs on the final extraction, which sign-off's own extraction follows closely,
# so it keeps a smaller margin.
set eco_setup_margin 15
set scan_enable_fanout 100
# The layout tool's hooks may add hold repair options.
set hold_repair_options {}

# Scan
set scan_master_map {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_chains {clk 9 ring_clk 1}
set scan_first_port 0
set scan_max_length 400
