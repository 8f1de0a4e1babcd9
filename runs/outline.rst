4:1 outline and the lane's grid (runs O1 to O13, W1 to W6)
==========================================================

The outline of the RTL freeze, 420.552 x 119.34 um, has a width over height of 3.52, while the strip's slot is 4:1 (3.92 to 4.08). The specification (Floorplan) derives the new outline: lanes of 214.272 x 49.95 um, a spine of 46 rows, a channel of 11.88 um and a strip of 440.424 x 112.32 um, a ratio of 3.921. The first derivation had a spine of 40 rows and the channel of 10.152 um (438.696 x 110.70 um, 3.963); the top's runs below replaced it. The strip check now judges the ratio and fails on the old outline:

.. code-block:: none

   INFO strip: 420.552 x 119.340 um
   FAIL aspect: width over height 3.524, target 3.92 to 4.08

The lane's height falls from 52.11 to 49.95 um, because the macro row's bottom edge must stay on the M4 grid, and with it the band under the macro row from 9.84 to 7.68 um. That band carries the ingress bytes west and the carry-save chain east, and the macro row's read data cross the row's east edge above it. With the grid of the frozen outline the lane no longer routed, and the runs below changed one thing at a time. Runs O1 to O6 used the RTL of the freeze, O7 onwards the RTL of run R1. Setup is the flow's own figure at SS after the stage named.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the line above it or O2
     - Global route
     - Detailed route
     - Setup (ps)
   * - O1
     - new outline, grid of the freeze (M5 every 1.8 um, M6 every 2.7 um from the band up)
     - overflow, 43% of the lane over what detailed routing can fill, worst near (149, 39)
     - not run
     - +8.4 after the tree
   * - O2
     - M6 every 5.4 um
     - no overflow
     - 1,165 violations left, 831 of them within x 145 to 172 and y 0 to 20 (the band's east end), on M6, M4 and M2
     - +13.1 at global route
   * - O3
     - O1 with placement density 0.56
     - 1,282 gcell edges short
     - not run
     -
   * - O4
     - O2 with routability-driven global placement
     - the same placement as O2, so the same 1,165 violations
     -
     -
   * - O5
     - O2 with the lane 4,000 sites wide
     - no overflow
     - 53,015 violations, the router rests
     - +2.6 at global route
   * - O6
     - O2 with one site of padding on each side of every cell
     - no overflow
     - 37,959 violations
     - -22.5 at global route
   * - O7
     - O2 with the ports moved east of the macro row
     - no overflow
     - 29,071 violations, in the band from x 60 to 160
     - +11.2 at global route
   * - O8
     - O2 with no M6 strap in the band
     - no overflow
     - 39,629 violations, stopped
     - +7.7 at global route
   * - O9
     - O8 with M5 every 3.6 um
     - no overflow
     - 0 violations
     - +12.7 after routing
   * - O10
     - O9 with the RTL of run R1
     - overflow on one gcell edge at the row's east edge (165.3, 41.6), on M6
     - not run
     -
   * - O11
     - O10 with M6 every 8.1 um over the macro row
     - no overflow
     - 0 violations; drop 0.82% VDD and 0.87% VSS against 0.5%
     - +11.5 after routing
   * - O11b
     - O10 with the lane 4,000 sites wide
     - no overflow
     - 5,270 violations, the router rests
     - -44.5 at global route
   * - O12
     - O11 with M5 every 2.7 um and one M6 pair along the band's bottom edge
     - no overflow
     - 0 violations; drop 0.44% VDD and 0.38% VSS
     - -6.6 after routing, one endpoint
   * - O13
     - O12 with an M4 routing obstruction beside the FIFO's pins, made in the floorplan
     - no overflow
     - 35,607 violations in the band, the router rests
     - -29.6 at global route

Lower density, padding, a wider lane and ports further east all made detailed routing worse, because each pushed more cells or wires into the band. What gave the band back its tracks was the grid: the M6 straps in the band, and the rails' via stacks up to M5, whose M3 and M4 landings stand at every M5 strap on every rail. Run O9 halved the stacks and cleared the band of M6 and routed clean, but its drop, measured by sign-off's ``ir`` check on the lane, was far over the lane's share:

.. code-block:: none

   fail drop/VDD: 0.82371 % (at most 0.5), 5.77 mV at clkbuf_3_1__f_clk (59.724, 18.36)
   fail drop/VSS: 0.86929 % (at most 0.5), 6.08 mV at clkbuf_3_1__f_clk (59.724, 18.63)

The worst points lie at the west ends of the pin channels' rows (x 59.2 and 142.1), where the rows reach only the one M5 strap pair inside the channel, and along the band's bottom row, 8 um below the first M6 strap. Run O12 puts M5 straps every 2.7 um, which gives every channel at least two pairs, and one M6 pair along the band's bottom edge. It routed clean and its drop is within the share:

.. code-block:: none

   PASS  ir           2 of 2 items passed, 436 s
   ir_drop_pct 0.4376 (VDD 0.44%, VSS 0.38%), power 48.1 mW (macros 31.9 mW, from their views)

The margin of 0.06% is small. The memories' views are typical only, so the drop is an estimate. The one setup miss of O12 lies on the ring station's crossing bound (``u_station.frame_addr`` to ``u_station.rdata_hold``) and is left to the route stage's repair and to sign-off.

The top's spine
---------------

The top's 186 west ports did not fit on every second M4 and M6 track of a 10.8 um spine's edge (153 places), so they take every track (5.4 um of edge). With the lane of run O12 the top then failed its global route in every run with a spine of 40 rows. The lanes block M1 to M6, so each top net between the west and the east half of the strip crosses the channel's east edge inside the spine, and the router counted about 540 such nets against 560 tracks:

.. code-block:: none

   [INFO GRT-1286] Routing has little room in the area from (0.0, 0.0) to (224.6, 110.7) um: 520 nets
   must cross its edge, and at these settings the router counts 560 tracks across it.

Most of them (about 370) are nets of the top's own logic, whose cells stand on both sides of the channel. The overflow gathered in the spine at the east lanes' port windows, where the pins of ``u_lane1`` and ``u_lane3`` face each other.

.. list-table::
   :header-rows: 1

   * - Run
     - Spine rows, channel (um), grid
     - Global route of the top
   * - W1
     - 40, 10.152, grid of the freeze
     - 1,569 gcell edges short, worst near (248.5, 47.9)
   * - W2
     - 40, 10.152, grid of the freeze, spine M5 straps every 10.8 um
     - 2,771 short
   * - W3
     - 44, 11.88, as W2
     - 35 short; 527 nets against 642 tracks
   * - W4
     - 44, 11.88, as W2, placement density 0.45
     - 49 short
   * - W5
     - 44, 11.88, new grid (Static drop of the top)
     - 119 short
   * - W6
     - 46, 11.88, new grid
     - no overflow; setup -32.7 ps after repair, on the ``bytes`` counter of stream 2

Spreading the lane's ports over its whole 60 um window (one M5 track in four), to thin the pins in the spine, broke the lane's own detailed route (30,411 violations at 214.272 um, 1,518 left at 215.568 um), so the lane keeps its ports. The spine therefore takes 46 rows and the channel 11.88 um, its widest value under 12 um that keeps the mirrored pins on track. The ratio is then 3.921, inside the range by 0.001.

Runs O2 to O12 were made on copies of the repository with one setting changed, from the lane's floorplan, 4 to 6 threads each; each took 5 to 10 minutes to detailed routing.
