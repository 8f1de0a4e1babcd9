# Top layout settings

# Kit, cell choices, rails and scan flops as in the lane
source flow/lane_settings.tcl

# Run
set design chk_top
set build_dir [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/top"}]
set threads [expr {[info exists ::env(TOP_THREADS)] ? $::env(TOP_THREADS) : 8}]
set layout_sdc constraints/chk_top_layout.sdc

# Lanes as the routed lane's abstract and timing views
set lane_master chk_lane
set view_dir $build_dir/views
set macro_lefs [list $view_dir/chk_lane.lef]
lappend slow_libs $view_dir/chk_lane_SS.lib

# Floorplan
# Each lane sits in a corner of the strip with its port corner towards the middle.
set lane_places {
    u_lane0 {R0 west north}
    u_lane1 {MY east north}
    u_lane2 {MX west south}
    u_lane3 {R180 east south}
}
# The plain channel between the lanes of a pair carries the north and south ports on M5 and
# M7. It holds no rows, because the 8 um between the keep-outs would get no taps. Its 188
# sites keep the strip a whole number of sites wide and put the mirrored lanes' M5 pins on
# the M5 tracks.
set channel_width 10.152
# Synthesis gives 979 um2 of top cells (7,065 cells, 1,739 flops), 1,106 um2 after the scan
# swap. A spine of 56 rows (15.12 um) leaves 48 rows between the keep-outs, 5,450 um2. The
# ingress registers, skid muxes and arbiter (about 550 um2) sit between the outer ends of
# the lanes' port windows, 128 um, where they fill a third of the rows. The 186 west ports
# need about 11 um of edge, and the spine is the only part of that edge free of lane metal.
set spine_rows 56
set lane_halo 1.0
set tap_row_min_width 14.0

# Ports
# North and south ports leave vertically over the channel on M5 and M7, and over the
# lanes' inner ends on M7 alone, since the lanes use M1 to M6.
set port_length 0.3
set edge_port_layers {north {M5 M7} south {M5 M7} west {M4 M6}}
# North and south ports stand on every third track, so that the M7 columns over the lanes
# keep room beside each port. On every second track the global route overflowed at the
# top edge over u_lane0, where no layer runs across.
set edge_track_step {north 3 south 3 west 2}
set lane_free_layers {M7}

# Power grid
# M1 and M2 rails in the spine, M5 and M6 straps there as in the lane, M7 straps over the
# whole strip reaching the lanes' M6 straps, and M8 and M9 straps under the bumps.
set m7_strap_width 0.544
set m7_strap_spacing 4.856
set m7_strap_pitch 10.8
set m7_strap_offset 2.7
set m8_strap_width 1.6
set m8_strap_spacing 4.4
set m8_strap_pitch 12.0
set m8_strap_offset 3.0
set m9_strap_width 1.6
set bump_pitch 50.0
# pdngen's default via arrays between wide straps break the V6 and V8 cut spacing.
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
# The platform gives M8 and M9 no resistance, so they take the extraction rules' values.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.60
set place_seed 1

# Clock tree
# The tree builder balances the top's flops against the lanes' pins plus the insertion delay
# of their views. Without a bound on skew it took ring_clk from its west port to the middle
# and back, 380 ps to the top's ring registers against 170 ps to the lanes' pins. With 30 ps
# both trees end within 20 ps of the lanes' registers.
set clock_max_skew 30

# Global route
# As in the lane, no layer is held back for detailed routing.
set route_adjustments {M2-M7 0.0}
set route_congestion_iterations 100

# Detailed route
set route_bottom_layer M2
set route_top_layer M7

# Scan chains 40 to 46 on clk, 47 on ring_clk
set scan_chains {clk 7 ring_clk 1}
set scan_first_port 40
set scan_max_length 400
