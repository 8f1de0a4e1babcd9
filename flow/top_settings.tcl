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
# M7. It holds no rows, because the room between the keep-outs would get no taps. Its 220
# sites keep the strip a whole number of sites wide and put the mirrored lanes' M5 pins on
# the M5 tracks, and it is the widest such channel under 12 um.
set channel_width 11.88
# Every top net between the west and the east half of the strip, about 540, crosses the
# channel's edge in the spine, since the lanes block M1 to M6. 40 rows gave about 560 tracks
# there and the global route overflowed at the east lanes' port windows. 46 rows (12.42 um)
# route, and with the 11.88 um channel keep the strip's width over height at 3.921.
set spine_rows 46
set lane_halo 1.0
set tap_row_min_width 14.0

# Ports
# North and south ports leave vertically over the channel on M5 and M7, and over the
# lanes' inner ends on M7 alone, since the lanes use M1 to M6.
set port_length 0.3
set edge_port_layers {north {M5 M7} south {M5 M7} west {M4 M6}}
# North and south ports stand on every third track, so that the M7 columns over the lanes
# keep room beside each port. On every second track the global route overflowed at the
# top edge over u_lane0, where no layer runs across. The west ports take every track, since
# on every second track a 10.8 um spine held only 153 of the 186.
set edge_track_step {north 3 south 3 west 1}
set lane_free_layers {M7}
# The global router's gcells are 0.57 um from the die's origin (GCELLGRID of the routed DEF).
# A port on M7 over a lane whose pin crossed a gcell edge was given the gcell beside its track,
# where no layer runs along the edge, and left one edge over (run T36), so ports keep inside
# one gcell.
set router_gcell 0.57

# Power grid
# M7 straps over the spine and the channel as before, and over each lane in pairs at its
# ends, beside its middle and every twentieth of a half lane between, 0.54 um wide, the
# widest that M7 allows. M8 and M9 carry only the supplies: 2 um straps, the widest that
# the rules allow, 1 um apart, which the deck asks of any two long edges on these layers.
# The M9 pitch and offset follow from the bumps in flow/top_pdn.tcl.
set m7_strap_width 0.544
set m7_strap_spacing 4.856
set m7_strap_pitch 10.8
set m7_strap_offset 2.7
set lane_m7_spacing 0.072
set lane_m7_divisions 20
set m8_strap_width 2.0
set m8_strap_spacing 1.0
set m8_strap_pitch 6.0
set m8_strap_offset 1.5
set m9_strap_width 2.0
set bump_pitch 50.0
set pad_size 16.0
# pdngen's default via arrays between wide straps break the V6 and V8 cut spacing.
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
# The platform gives M8 and M9 no resistance. Only the supplies use them, and they take
# M7's sheet resistance, 0.4 ohm a square, as sign-off does.
set m8_resistance 1.0e-2
set m9_resistance 1.0e-2
# A lane drew 65.2 mW at run M1, 17.5 mW of which was added to its nine memories. Without
# that addition the drop estimate takes 47.8 mW, an estimate of its own.
set supply_voltage 0.7
set lane_power_mw 47.8

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.60
# The spine has no routing margin either. With the spare cells and the identity register, seed 1
# left five gcell edges one track short where the M7 strap at x 251.1 um crosses the spine, and
# 300 congestion passes did not clear them; seed 2 routes (runs T7 to T10).
set place_seed 2

# Take another density or seed for a margin run
if {[info exists ::env(TOP_PLACE_DENSITY)]} { set place_density $::env(TOP_PLACE_DENSITY) }
if {[info exists ::env(TOP_PLACE_SEED)]} { set place_seed $::env(TOP_PLACE_SEED) }

# Clock tree
# The top holds no memories.
set gated_macro_clock_pins {}
# The tree builder balances the top's flops against the lanes' pins plus the insertion delay
# of their views. Without a bound on skew it took ring_clk from its west port to the middle
# and back, 380 ps to the top's ring registers against 170 ps to the lanes' pins. With 30 ps
# both trees end within 20 ps of the lanes' registers.
set clock_max_skew 30

# Global route
# The lanes block M1 to M6, so the top routes on them only in the spine and the channel. There
# the global route holds back the shares of each layer that detailed routing cannot use, the
# largest of the spine's regions as flow/top_capacity.tcl counted them on a top routed without
# them (run T37).
set route_adjustments {M2 0.15 M3 0.17 M4 0.16 M5 0.11 M6 0.15 M7 0.0}
set route_congestion_iterations 100

# Detailed route
set route_bottom_layer M2
set route_top_layer M7

# Timing repair
# The margins are the lane's, but global route repairs setup only to 0. The margin there bought
# buffers for slack that the estimates do not foretell, and the detailed route repairs setup on
# extracted wires with the full margin. The layout tool's hooks may add hold repair options.
set groute_setup_margin 0
set hold_repair_options {}

# Scan chains 40 to 46 on clk, 47 on ring_clk
set scan_chains {clk 7 ring_clk 1}
set scan_first_port 40
set scan_max_length 400
