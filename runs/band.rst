Routing capacity of the band (runs K1 to K21)
=============================================

The band under the lane's macro row is 7.68 um high and 165.76 um long. It holds a fifth of the lane's cells (the hash and carry-save logic, about 470 um2 of the 2,350 um2 placed), and the ingress ports enter it at its east end, where the port window (x 154.3 to 213.3) begins. Runs O5 to O8 and O13 of the outline record left 29,000 to 53,000 detailed-route violations in the band although global route reported no overflow. Run K4 below repeats O13 and shows the same failure.

Capacity count
--------------

``flow/lane_capacity.tcl`` counts, for every gcell of the band and of the logic area, the tracks of M2 to M6 that a wire of the layer's width can use without coming closer than the layer's spacing (the wide-metal spacing next to wide shapes) to the rails, the stacks' landings, the straps, the band's M6 pair, the macros, their pins' paths through the keep-out, the ports and any routing obstruction. It also counts the tracks that stay free over one M5 strap pitch, the router's own capacity (taken from its resource table, with each region's capacity cut in turn), the global route's demand on each gcell edge, and on a routed stage the tracks that the detailed route took. The layout tool runs it like a stage, from the project's root, with ``LANE_BUILD`` and ``LANE_CAPACITY_STAGE`` naming the build and the stage. Run it on ``7_route`` first and then on ``6_groute`` with ``LANE_CAPACITY_ROUTED=7_route``, which adds the share each layer keeps back. It writes ``STAGE_capacity.txt`` and a CSV with one line a gcell and layer, and stops with an error when a database, the router's resource table or a routed count is missing.

Run K1 counted the release lane (global route and detailed route of run L8's layout, no layer adjustment). Tracks a gcell (0.57 um), averaged over the band's 3,770 gcells:

.. list-table::
   :header-rows: 1

   * - Layer
     - Tracks
     - Rails
     - Stacks
     - Straps
     - Band pair
     - Left
     - Free over a strap pitch
     - Router
     - Global demand
     - Detailed route took
     - Keep back
   * - M2
     - 14.77
     - 1.88
     - 0
     - 0
     - 0
     - 12.89
     - 12.87
     - 10.51
     - 8.33
     - 10.00
     - 0
   * - M3
     - 15.83
     - 0
     - 1.52
     - 0
     - 0
     - 14.32
     - 14.32
     - 13.70
     - 4.56
     - 6.91
     - 0.13
   * - M4
     - 11.92
     - 0
     - 0.93
     - 0
     - 0
     - 10.99
     - 8.44
     - 10.29
     - 8.63
     - 9.28
     - 0.24
   * - M5
     - 11.88
     - 0
     - 0
     - 2.10
     - 0
     - 9.76
     - 9.76
     - 9.73
     - 2.43
     - 3.42
     - 0.10
   * - M6
     - 8.92
     - 0
     - 0
     - 0
     - 1.00
     - 7.92
     - 7.92
     - 7.23
     - 6.24
     - 6.65
     - 0

The macros, their pins' paths and the ports take nothing in the band (the lowest gear pins stand 48 nm above it), and 0.02 M5 tracks at its east end. The router counts about what each gcell leaves, or fewer. What it does not see is that the M4 landings cut the tracks beside every rail once a strap pitch, so that only 8.44 of its 10.29 M4 tracks carry a route past the stacks, and that the detailed route spends 0.4 to 2.4 tracks a gcell on each layer inside the gcells. Keep back is 1 - (free over a strap pitch - (detailed - global)) / router. The global route filled M4 and M6 to 90 to 100% of the router's capacity along the band from x 60 to 165, and the detailed route then used every free track in the upper rows of the band's east half. The release lane routed without a track to spare.

The detailed route's failures follow the band's local nets, not its totals. The band's demand comes from nets with pins in it; nets that only pass through carry 0.4 tracks a gcell at most. Where K4 and K5 failed, the band held 0.64 of its rows in cells against 0.47 in K2, and its M3 and M5 demand rose from 4.56 and 2.43 to 5.4 to 5.6 and 3.1 to 3.3 tracks a gcell. Each of those crossings needs a via through the full M4 and M6, and the violations were M6 shorts and V5 spacing in the band (K4: 25,202 of 40,146 on M6, 3,979 on V5).

Settings
--------

The grid's M4-M5 vias within 0.15 um of the FIFO's west edge are now taken out right after the grid is built (44 vias, as the ECO stage took out before), so placement and routing see the final grid. The ECO stage no longer touches the grid. With the release's other settings this leaves the release placement as it was (K2).

The count gives the share of each layer that the global route should keep back in the band: M3 0.13, M4 0.24 and M5 0.10. Set in the floorplan, where the database keeps them for global placement and every global route, and with global placement routability-driven, they were tried on several placements (K5 to K14). The flow keeps no layer back, because at the counted shares the band's east end overflowed in every placement, and at the milder shares of K7 the global route stopped two placements of four and the lane's drop rose to 0.503% (below).

Runs
----

Each run started from the floorplan with the netlist of the release, 4 threads. Setup is the flow's own figure at SS. K4 and K10 carry an M4 obstruction made in the floorplan 0.15 um west of the FIFO's pin edge over its height, clear of each pin's track and 48 nm either side (210 pieces); K10's pieces count as 24 nm wide for spacing.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings, change
     - Global route
     - Detailed route
     - Setup, hold after route (ps)
   * - K2
     - release settings, grid fix (the flow)
     - no overflow, setup +0.4
     - 0 after 19 passes
     - -6.6, +10.3 (final +9.7, +10.3)
   * - K3
     - K2, seed 2
     - no overflow, +4.1
     - 54 after 26 passes (M6 26, M4 8, M2 8, V5 6), still moving; stopped
     - not reached
   * - K4
     - K2, obstruction beside the FIFO's pins
     - no overflow, +9.6
     - 40,146, the router rests (M6 25,202, M5 4,539, V5 3,979, M4 2,726, M2 2,385)
     - not reached
   * - K5
     - M3 0.13, M5 0.06, routability-driven, seed 1
     - no overflow, +6.4
     - 40,079, the router rests (M6 25,060, M5 4,064, V5 3,743, M4 3,170)
     - not reached
   * - K6
     - K5, seed 2
     - no overflow, +12.4
     - 0 after 10 passes
     - +12.1, +10.2 (ECO +12.3)
   * - K7
     - M3 0.13, M4 0.24, M5 0.06, seed 1
     - no overflow, -8.0
     - 0 after 8 passes
     - +22.2, +10.1 (final the same)
   * - K8
     - K7, seed 2
     - 14 edges short, x 140 to 166 in the band
     - kept going: 0 after 22 passes, then 633 after the repair (M6 329, V5 99), mostly over gear macro 8; stopped
     - -19.9 at global route
   * - K9
     - K7, placement density 0.64
     - 12 edges short, at the band's east end
     - not run
     - -151.1 before the global route's repair
   * - K10
     - K7, obstruction beside the FIFO's pins
     - no overflow, +8.7
     - 0 after 8 passes
     - +16.3, +9.8
   * - K11
     - K7 with M5 0.10
     - 56 edges short (seed 1), 2 (obstruction)
     - not run
     -
   * - K12
     - K11 without the band's M6 pair
     - 1 edge short (seed 1), 12 (seed 2)
     - not run
     -
   * - K13
     - every layer at the largest share of band, logic area and gear macro 8 (M2 0.09, M3 0.17, M4 0.24, M5 0.17, M6 0.05)
     - 421 (seed 1) and 543 (seed 2) edges short, band and channel 4
     - not run
     -
   * - K14
     - stacks at every second M5 strap pair in the band, M3 0.10, M4 0.11, M5 0.11 (the count on that grid)
     - 1 edge short (seed 1), none (seed 2, +8.5), 10 (density 0.64)
     - seed 2: 0 after 8 passes
     - seed 2: +18.6, +9.9
   * - K15
     - release settings, M6 pairs over the macro row from 12.05 um (5 pairs instead of 6), so that none stands within 4 um of the band
     - no overflow (seed 1, -9.5; obstruction, +1.8), 211 edges short near (161.9, 44.5) (seed 2)
     - seed 1: 37,834, the router rests; obstruction: 0 after 5 passes
     - obstruction: +9.9, +9.0

Sign-off's ``ir`` and ``drc`` groups on K2's final layout, the release placement with the grid fix:

.. code-block:: none

   PASS  ir           2 of 2 items passed, 563 s
   PASS  drc          3 of 3 items passed, 373 s
         note: the deck ran on 36 of the die's 110 windows; --seed draws others

Both nets dropped 0.44% (3.06 mV on VDD, 3.09 mV on VSS). The same groups on K7's final layout:

.. code-block:: none

   FAIL  ir           1 of 2 items passed, 599 s
         fail drop/VDD: 0.50257 % (at most 0.5), 3.52 mV at clkbuf_3_3__f_clk (142.614, 19.44)
   PASS  drc          3 of 3 items passed, 370 s
         note: the deck ran on 36 of the die's 110 windows; --seed draws others

VSS dropped 0.48%. The worst point is a clock buffer at the west end of pin channel 4's rows, which reach only the channel's own M5 pairs; the band itself dropped at most 0.24%. The grid is the release grid, so the rise from 0.44% comes from the new placement alone, and the drop's margin moves with the placement as the band's does.

K7's settings turn the two failures that the release settings left to the detailed route (K3, K4) into a clean route (K10) and into an overflow that the global route reports (K8, K9). They do not give the band margin: every overflow lay at the band's east end, under gear macro 8 and the first 11 um of the port window, and the short edges lacked one or two tracks of about 27. Earlier trials at global route behaved alike: M4 0.18 alone left 3 edges short with seed 2, a routability target of 0.9 left 2, and a partial placement blockage over the band stopped the detailed placement on the tap cells under it. The flow therefore keeps the release settings.

Where the detailed route failed (K4, K5, K15), its violations lay along the band's M6 pair (y under 2 um, 9,000 to 11,000 on M6) and just above the band over the macros' lower edge (y 7.7 to 10 um, 8,700 to 10,200 on M6 with 1,800 to 1,900 on V5). The middle of the band stayed nearly clean (doc/images/band_violations_k4.png, one block a gcell over the lane's lowest 20 um, drawn from K4's router report, which is not kept, with the mapping of ``flow/band_maps.py violations``).

Spare cells and the band's density cap (K16 to K21)
----------------------------------------------------

The spare cells (specification, Spare cells and revision) are placed in the logic area, not in the band, but their insertion changes the incremental placement that follows it. Without a cap, that placement moved 3,000 to 4,100 cells into the band depending on the spares and the seed alone, and at 4,100 the band's M6 did not route (36,000 violations). A partial placement blockage over the band holds its cell density at 65% while the repair buffers are placed, and is removed after. It acts during the incremental placement only, so the tap cells under it are not disturbed. The runs below carry the 240 spare cells, the cap and the grid fix, with the release's route settings, 4 threads (K17 again at 8 threads, the flow's default, as part of the release). Band cells are the standard cells placed wholly below the macro row and west of the logic area (x under 168 um), after detailed placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Band cells
     - Global route
     - Detailed route
   * - K16
     - seed 1
     - 2,361 (378 from x 140 to 168)
     - no overflow, setup +3.1
     - 7,668, 6,287, 2,030, 1,880, 1,980, 1,426, 1,074 and the router rests: 1,074 left (M6 shorts 213, M4 end-of-line 248, V5 cut spacing 87), the worst at x 151 to 164 in the band
   * - K17
     - seed 2
     - 2,664 (460)
     - no overflow, setup +14.0
     - 0 after 4 passes
   * - K18
     - seed 1 with the obstruction beside the FIFO's pins of K4
     - 2,643 (440)
     - no overflow, setup +2.7
     - 0 after 4 passes
   * - K19
     - K16 with the counted shares (M3 0.13, M4 0.24, M5 0.10) set at the floorplan, global placement routability-driven
     - \-
     - 14 edges short
     - not run
   * - K20
     - K19, seed 2
     - \-
     - not reached: timing repair at placement resized a spare flop to SDFHx2, which the spare check refuses
     - not run
   * - K21
     - K19 with the obstruction
     - \-
     - congested, the global route stops
     - not run

The release layout has fewer band cells than before (the release 1.0 lane had 3,188, 555 of them from x 140 to 168), and two of the three placements route clean within four passes. K16 failed with fewer band cells than K17, at the band's east end where the ingress ports enter it, so the band's failures do not follow its cell count alone. The three runs that the band's margin asks for, each changing something before placement (the grid fix with the spare cells, the seed, the obstruction), give one failure in three, so the band still has no margin. The flow makes the lane with seed 2, which routed, and the failure of seed 1 stands as K16.

Held back by the counted shares, the global route now reports the band's east end as overflowing (K19, K21) instead of leaving the failure to the detailed route, but no placement tried with those shares routes, so the flow keeps no layer back. A decision is needed between the changes of "What would give margin" below. Inside the outline of release 1.0, none of them was shown to give the band margin.

What would give margin
----------------------

At the counted capacity the band's east end lacks one or two tracks of about 27 in each gcell row (4 to 7%), so margin needs some 15% more horizontal capacity there, about 4 tracks a gcell row.

.. list-table::
   :header-rows: 1

   * - Change
     - Capacity gained in the band
     - Cost
   * - Band one M4-grid step taller (193 rows, band 9.84 um)
     - +28% on every layer
     - lane 52.11 um high; the strip's ratio falls to 3.78, so each lane must widen to 222.7 um: 11,603 um2 a lane and 53,328 um2 for the strip, over the 10,800 and 51,000 ceilings
   * - Stacks at every second M5 strap pair in the band only (K14)
     - M4 +1.56 tracks a gcell over a strap pitch (8.44 to 10.00), M3 +0.75; the counted shares fall to M3 0.10, M4 0.11, M5 0.11
     - band rails fed every 5.4 um, where the band drops 0.24% today; drop not measured; one placement of three still overflowed by 10 edges
   * - No M6 pair along the band's bottom edge
     - M6 +1.0 track a gcell (+13%)
     - the band's rows then hang 8 um below the first M6 strap, which set the drop before O12; not measured; K12 still overflowed
   * - M6 pairs over the macro row kept 4 um clear of the band (K15)
     - about 60 M6 tracks over the macros' lower edge beside the band
     - one M6 pair fewer over the macro row; one placement of three routed, one failed the detailed route and one the global route; drop not measured
   * - Fewer cells in the band
     - the band's own nets carry nearly all of its demand
     - the logic area is 0.66 full; the density cap of K16 to K18 holds the band near 2,400 to 2,700 cells, and one placement of three still failed

Not run
-------

K8 and K9 have no detailed route with K7's settings, because the global route stops them. K3 was stopped after 26 passes with 54 violations left, so whether it would have closed is not known. The drop of K11 to K15 was not measured. The obstruction of K4 and K10 rebuilds O13 from its record; its exact shape in O13 is not known. Sign-off's ``drc`` group samples windows and does not cover the whole lane. Every drop figure rests on the memories' typical views and is an estimate.

Census of the band's east end (release 1.2)
-------------------------------------------

``flow/lane_census.tcl`` counts the nets that cross four cuts through the band (x = 140, 150, 160 and 168 um, from the die's bottom to the macro row's lower edge, since the router also uses the empty row under the core) and the macro row's lower edge from x 140 um to the band's east end. On a routed stage a net crosses where one of its wire segments crosses the cut; on a placed stage, where its pins lie on both sides and its pins' box reaches into the band. A net takes the class of the registers, ports and memories behind it (the majority, traced back through every logic cell), except that a net loaded by a clock pin is clock, one whose only loads are scan inputs is scan, and one that loads a gear macro's input is gear address or write data. So the prefix adders' inner nets count as gear read data. The script stops on a missing database, a cut outside the die or a cut that is not a number (each seen once), and writes ``STAGE_census.txt`` beside the database. ``flow/top_census.tcl`` does the same for the top.

Release 1.1's lane (run L9, seed 2, routed):

.. list-table::
   :header-rows: 1

   * - Class
     - x = 140
     - x = 150
     - x = 160
     - x = 168
     - Lower edge
   * - gear read data and prefix adders
     - 179
     - 157
     - 145
     - 109
     - 163
   * - hashes
     - 53
     - 56
     - 62
     - 48
     - 45
   * - prefix sums and carries
     - 43
     - 39
     - 38
     - 25
     - 23
   * - masks
     - 28
     - 17
     - 20
     - 20
     - 33
   * - ingress beat
     - 2
     - 9
     - 7
     - 12
     - 54
   * - gear address and write data
     - 14
     - 40
     - 30
     - 26
     - 38
   * - ring, scan, BIST, clock, reset, descriptor, state, other
     - 29
     - 42
     - 42
     - 49
     - 37
   * - total
     - 348
     - 360
     - 344
     - 289
     - 393

Gear read data flows east (155 of 179 at x = 140), masks west (25 of 28), and all 54 ingress nets at the lower edge go north from the ports, which began at x 155.27 um, under gear macro 8. The pins' estimate on the seed 1 placement of K16 gives 544 to 551 nets at the x cuts, against 512 to 571 on seed 2's placement, so seed 1's failure does not follow from a larger count at the cuts. The band's east part (x 140 to 165.76 um) held 443 cells in L9: 110 of the prefix rows, 108 of gear read data, 69 of the ingress beat, 52 of the gear addresses and 52 of the hashes.

Changes tried (K22 to K27)
--------------------------

Two changes follow from the census. The ingress ports move east of the macro row, which takes the 54 ingress nets off the lower edge. The hashes and their mask tests would be formed at each byte position, so that only 16 match bits cross the x cuts in place of the hashes (about 60) and the gear read data and prefix sums of the bytes whose rows stand east (about 200). The second needs a pipeline stage for the match bits, which takes the worst contended cut latency to 16 cycles, the bound itself; its specification text was reviewed (design review, R5-1 to R5-11).

Each run started from synthesis at the release settings (no layer held back, seed 2 unless stated). Setup is the flow's figure at SS.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route
     - Detailed route
   * - K22
     - match stage and ports east of the macro row
     - no overflow, setup +13.2
     - 3,502 left after 10 passes, at x 110 to 160 over gear macros 6 and 7 and in the band below them
   * - K23
     - K22, each byte's hash register held under its gear macro (and the state under macro 7) through global placement
     - stops: 1,180 nets must cross x 149.3 um against 879 tracks
     - not run
   * - K24
     - K22 with M3 0.13, M4 0.24, M5 0.10 held back; seed 2 and seed 1
     - 97 and 8 edges short
     - not run
   * - K25
     - match stage alone
     - no overflow
     - 33,292 left
   * - K26
     - ports east of the macro row alone
     - no overflow, setup +3.8
     - 0 after 5 passes; setup +13.7, hold +9.6
   * - K27
     - neither (spare flops kept out of repair only)
     - no overflow
     - 0 after 11 passes

The match stage did not move the byte positions' logic. In K22 the prefix rows and hash registers of bytes 5 to 8 still stood in the logic area, so their gear read data still crossed the band's east end, and the mask tests added the masks' 128 wires west to every byte position. Holding the hash registers under their macros (K23) left the prefix rows and their 946 registers east, and the wires between them and the hash adders overflowed the macro row's east edge: at the placement density, the band and the pin channels hold about 1,270 um2 of cells, and the byte positions' logic takes about 1,250 um2 of it before any other cell. The stage was therefore not taken, and the RTL of release 1.1 stands.

The ports' move takes the 54 ingress nets off the lower edge and 68 ingress cells out of the band's east end. Counted on K26 after routing:

.. list-table::
   :header-rows: 1

   * - Cut
     - x = 140
     - x = 150
     - x = 160
     - x = 168
     - Lower edge
     - Band cells x 140 to 165.76
   * - L9 (release 1.1)
     - 348
     - 360
     - 344
     - 289
     - 393
     - 443
   * - K26 (ports east)
     - 356
     - 362
     - 363
     - 296
     - 362
     - 374

The ingress nets at the lower edge fall from 54 to none; masks (38 at x = 140) and prefix sums take part of the room. Counted by ``flow/lane_capacity.tcl`` on the global routes of L9 and L10, the demand in the band's east part (x 140 um on) falls on the vertical layers, where the ingress bytes rose from the ports (M3 5.93 to 5.19, M5 3.68 to 3.12 tracks a gcell), and stays on the horizontal ones, where the routes run short (M2 10.29 and 10.26, M4 9.71 and 9.86, M6 7.30 and 7.29). Over the whole band it barely moves (M2 7.87 to 7.76, M3 4.00 to 3.69, M4 8.09 to 8.14, M5 1.92 to 1.80, M6 5.79 to 5.78). The flow takes the ports' move (release 1.2, run L10, which repeats K26 exactly at 8 threads). doc/images/band_demand_release_1_1.png and band_demand_release_1_2.png map the global demand of L9 and of the release 1.2 lane (L12, below, with the counted shares held back) over the free tracks of M2, M4 and M6, one block a gcell (``flow/band_maps.py demand``). In L9, 46 of the band's gcells ask for more than they leave, the 95th percentile is 0.97 and the largest 1.11; in L12, 2 gcells, 0.91 and 1.04.

Margin (K28 to K33)
-------------------

The count on K26 gives the shares that detailed routing cannot use in the band as M3 0.11, M4 0.24 and M5 0.10. The runs with shares held back took the release 1.1 count, M3 0.13, M4 0.24, M5 0.10, which is as large or larger on every layer.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Shares held back
     - Global route
     - Detailed route
   * - K28
     - seed 2
     - yes
     - 1 edge short
     - not run
   * - K29
     - seed 1
     - yes
     - 26 edges short, x 148.8 to 165.9 um in the band, one track of 19 to 29
     - not run
   * - K32
     - K29 with global placement routability-driven
     - yes
     - 26 edges short, as K29
     - not run
   * - K33
     - K29 with the band's east end (x 139.8 to 165.8 um) held to 30% cell density through both global placements
     - yes
     - 7 edges short: 2 horizontal at the band's east edge (x 165.3 um), 5 vertical in pin channel 4 (x 143 to 149 um, y 16 to 17 um)
     - not run
   * - K26 (L10)
     - seed 2
     - no
     - no overflow, setup +3.8
     - 0 after 5 passes; setup +13.7, hold +9.6
   * - K30
     - seed 1
     - no
     - no overflow, setup +9.3
     - 0 after 12 passes (7,135 at the first), then 28 after the repair and 0 again; setup +17.1, hold +10.1
   * - K31
     - seed 2, placement density 0.60
     - no
     - no overflow, setup +6.0
     - 0 after 5 passes; setup +12.7, hold +9.9

K28's one short edge is vertical, in pin channel 4 (x 147 um), and K29's 26 are all horizontal, in the band under gear macro 8 (x 148 to 166 um). The routability option changed nothing, because the flow sets the shares only at global route, where the placer does not see them. A density cap over the band's east end (K33) took most cells out of it and cleared all but two of K29's edges there, but the cells moved up into pin channel 4, whose vertical tracks then fell short, since that channel already carries the read and write data of gear macros 7 and 8 down to the band. Without held-back shares, all three placements route clean, where release 1.1 lost one of three (K16); seed 1 took 12 passes against 5. With the shares held back, the global route still reports the band's east end one track short in both placements tried, so by the measure of held-back shares the band has no margin inside the outline, and a third placement with shares was not run. The changes that the census justified took one cause away (the ingress beat) and leave the gear read data, the prefix sums and the hashes, which the outline's band and channels cannot hold beside their macros. The flow therefore keeps no layer back, as in release 1.1, and the decision on the band stays open.

The spine (T11 to T13)
----------------------

``flow/top_census.tcl`` counts the top's nets that cross the middle of the strip within the spine (x 220.212 um, y 49.95 to 62.37 um) and those that pass under each of the 82 M7 straps over the spine on M2 to M6. Every strap leaves 282 M2, 259 M4 and 182 M6 tracks across the spine. In release 1.1 (run T10) the busiest strap was the VSS strap at x 251.1 um, under which seed 1 had left five gcell edges one track short (T7), with 590 nets: 169 of the ingress beat, 128 of the ring, 84 of the counters and registers, 73 descriptors, 57 of the arbiter and 48 of scan. It stands at the west end of the east lanes' port window, where the ingress bytes of ``u_lane1`` and ``u_lane3`` ran past their own descriptor, ring and test ports to the ingress group at the far end.

The lane's ports now start east of its macro row (from x 167.76 um in the lane), so each lane's port window lies 12.5 um nearer the middle of the strip, and the ingress group's wires along the spine are that much shorter. With the lanes of run L10, the top's run T11 (seed 2) gives:

.. list-table::
   :header-rows: 1

   * - Place
     - T10 (release 1.1)
     - T11 (ports east)
     - T14 (release 1.2)
   * - Strap at x 251.1 um
     - 590 nets (M2 224, M4 207, M6 155)
     - 458 (M2 129, M4 188, M6 143)
     - 475 (M2 127, M4 201, M6 150)
   * - Busiest strap
     - 590 at x 251.1
     - 546 at x 170.1 (M2 178, M4 216, M6 156)
     - 572 at x 170.1 (M2 189, M4 230, M6 155)
   * - Middle of the strip
     - 388
     - 381
     - 388

Three placements of the top that differ before placement, each with the lanes of L10 and the flow's settings:

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Global route
     - Detailed route
     - Setup, hold after routing (ps)
   * - T11
     - seed 2
     - no overflow, setup +2.4
     - 0 after 10 passes
     - +25.9, +10.2
   * - T12
     - seed 1
     - no overflow, setup +19.1
     - 0 after 20 passes (5,486 at the first), then 7 after the repair and 0 again
     - +30.1, +10.1
   * - T13
     - seed 2, placement density 0.58
     - no overflow, setup +4.5
     - 0 after 8 passes
     - +29.5, +10.1

Seed 1, which left five edges short under the strap at x 251.1 um with the release 1.1 lanes (T7), now routes. The busiest strap in T11 still carries 546 nets against 723 tracks, with M4 at 216 of 259 and M6 at 156 of 182, about 15% of either to spare at the busiest column; in T14 it carries 572, with M4 at 230 (11% to spare). The busiest column is now over the west lanes' ingress ports (263 ingress nets at x 170.1 um in T14), where the top's ingress registers in the middle of the strip reach the west lanes. No share of the spine's tracks that detailed routing cannot use has been counted, so the top's global routes ran without any layer held back.

The write data on the ingress wires (K34 to K45, L11)
-----------------------------------------------------

The census leaves one class of the band's traffic that the data flow does not need twice: the 64 wires of a gear write's data, which ran from the lane registers at the east end to all eight macros beside the ingress bytes that reach every macro's address. The lane's input register takes no beat in the cycle of a gear access, so it now takes the write data and feeds every macro's collar (specification, Gear table access; review R6). That takes 64 wires off every cut along the macro row and, through synthesis, 175 cells off the lane (12,695 against 12,870). Counted on the routed K39, 339 and 324 nets cross x = 150 and 160 um in the band, against 362 and 363 in K26.

Each run below carries the ports east of the macro row, the write data on the ingress wires, the spare flops kept out of repair and the shares M3 0.13, M4 0.24, M5 0.10 held back, at 2 to 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Global route
     - Detailed route
   * - K34
     - seed 2, density 0.62
     - no overflow, setup +7.3
     - not run
   * - K35
     - seed 1, density 0.62
     - 8 edges short: 3 horizontal in the band's top row under gear macro 4, 5 vertical in pin channel 4 (x 144 to 145 um, y 14 to 20 um)
     - not run
   * - K36
     - seed 2, density 0.60
     - no overflow, setup +12.7
     - not run
   * - K37
     - seed 1, density 0.60
     - first stopped at the clock tree by the spare check, a group moved out of the logic area; with the spares fixed after detailed placement, no overflow, setup +23.4
     - not run
   * - K38
     - seed 3, density 0.60, spares not yet fixed
     - no overflow, setup +4.1
     - not run
   * - K39
     - seed 1, density 0.60 (the release flow)
     - no overflow, setup +23.4
     - 0 after 6 passes (4,027 at the first), then 147 after the repair and 0 again; setup +19.3, hold +10.2
   * - L11
     - seed 2, density 0.60 (the release flow, 8 threads)
     - no overflow, setup +8.1
     - 0 after 7 passes (3,373 at the first, against 8,226 in L10), then 6 after the repair and 0 again; setup +21.0, hold +10.1
   * - K40
     - seed 2, density 0.58
     - 1 edge short, vertical in pin channel 4 (x 145.9 um, y 14.8 um)
     - not run
   * - K41
     - seed 3, density 0.60
     - 4 edges short: 3 vertical in pin channel 4 and at gear macro 8's east edge, 1 horizontal in the band's top row under macro 8
     - not run
   * - K42 to K45
     - pin channel 4 one M5 strap pitch wider (10.7 um), the logic area as much narrower; seeds 2, 1, 3 and density 0.58
     - 2, 3, 21 and no edges short
     - not run

With the write data moved, the band's east end no longer decides: both seeds of the flow route globally with the shares held back, and seed 1's detailed route closed in 6 passes against 12 without the change (K30). What is left short lies in pin channel 4 and at gear macro 8's edges, one track of 10 to 23 in each edge. Counted on K39 across pin channel 4 at y = 16 um, 259 nets rise or fall through the channel, 169 of them gear read data (43 straight from the macros' outputs): the capture registers of gear macros 7 and 8 stand low in the channel, nearer their loads, and their read data runs down to them. Widening the channel (K42 to K45) took room from the logic area and made three of four placements worse, so the channel keeps its width.

At the shares counted on release 1.1's data flow (M3 0.13, M4 0.24, M5 0.10), two placements of the four tried route without overflow and route in detail to no violation, and the other two miss by one track on one and four gcell edges.

The shares counted again (K46 to K50)
-------------------------------------

The count on K26 described the lane before the write data moved, and L11 was routed with shares held back, which changes what its global route asks for. Run K46 therefore routed the release 1.2 lane (seed 2, density 0.60) with no share held back, and ``flow/lane_capacity.tcl`` counted on it. Its detailed route closed after 6 passes (4,066 at the first), then 48 after the repair and 0 again, setup +22.4 ps. The band's counted shares:

.. list-table::
   :header-rows: 1

   * - Layer
     - Global demand (tracks a gcell)
     - Detailed route took
     - Share held back
   * - M3
     - 3.15
     - 5.23
     - 0.11
   * - M4
     - 8.02
     - 8.95
     - 0.27
   * - M5
     - 1.54
     - 2.67
     - 0.11

On M3 the share falls (0.13 to 0.11), because the ingress bytes no longer rise from the ports through the band. On M4 it rises (0.24 to 0.27), because the band's horizontal wires that remain run longer in detail than the global route planned. With these shares held back:

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Global route
     - Detailed route
     - Setup, hold after routing (ps)
   * - K47
     - seed 2
     - no overflow, setup +8.1
     - 0 after 7 passes (3,935 at the first), then 9 after the repair and 0 again
     - +21.6, +10.1
   * - K48
     - seed 1
     - no overflow, setup +3.7
     - 0 after 5 passes (4,062 at the first), then 157 after the repair and 0 again
     - +21.3, +9.8
   * - K49
     - seed 3
     - no overflow, setup +1.8
     - 0 after 12 passes (3,472 at the first), then 3 after the repair and 0 again
     - +9.4, +10.2
   * - K50
     - seed 2, placement density 0.58
     - 31 edges short
     - not run

Three placements that differ before placement, by their seed, route globally without overflow with the counted shares held back, and each routes in detail to no violation with setup and hold met. The flow takes these shares. Run L12, the release 1.2 lane at 8 threads, repeats K47 pass for pass, and the clean build of run M6 gave the same final layout; at sign-off it has setup +25.7 ps, hold +8.5 ps and a drop of 0.46% on VDD and 0.44% on VSS. A global route without overflow now leaves the band's detailed route the share that it cannot use. A lower placement density (K50) still overflows: the placer then spreads the byte positions' logic further into the band and the pin channels, so the band keeps its margin only near the flow's density of 0.60. The margin is counted against the band's own count, and a change of data flow or density must be counted again.

With the lanes of L11 (the write data on the ingress wires), the top's three placements again:

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Global route
     - Detailed route
     - Setup, hold after routing (ps)
   * - T14
     - seed 2 (the release)
     - no overflow, setup +4.5
     - 0 after 19 passes (2,638 at the first), then 157 after the repair and 0 again
     - +25.4, +10.1
   * - T15
     - seed 1
     - no overflow, setup +1.0
     - 0 after 10 passes (3,402 at the first), then 23 after the repair and 0 again
     - +35.5, +10.2
   * - T16
     - seed 2, placement density 0.58
     - no overflow, setup +10.7
     - 0 after 13 passes (2,583 at the first)
     - +31.0, +10.1

With the lanes of the release (L12, the counted shares held back), the top's three placements once more:

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Global route
     - Detailed route
   * - T17
     - seed 2 (the release)
     - no overflow, setup +22.7
     - 0 after 41 passes (3,114 at the first); setup +38.8 after the ECO stage, hold +10.2
   * - T18
     - seed 1
     - no overflow, setup +48.9
     - 1 left (an M2 short at x 241.2 um, y 59.3 um); the router rests
   * - T19
     - seed 2, placement density 0.58
     - no overflow, setup +50.6
     - 8 left (5 shorts, 3 end-of-line), all at x 241.0 to 243.9 um in the spine


The lanes' pins and outline are those of L11, so the change came with the lanes' timing views, which move the top's port buffers and its repair. Every violation left lies beside the M7 VSS strap at x 240.3 um, at the west end of the east lanes' port window (their descriptor ports, x 238.4 um on), where the strap's via stacks and the descriptor pins share the spine's M2 to M4. The spine therefore has no margin at that strap with the release's lanes: one placement of three routes. Moving the straps off the port windows, or the descriptor ports off the strap, is the next step there; neither has been tried.

The spine's straps, ports and shares (T20 to T52, release 1.3)
--------------------------------------------------------------

The violations of T18 and T19 did not lie at the M7 strap itself. That strap reaches the spine's rails only through the M6 pair and the M5 straps, and its own vias (M6 to M8) take no M2 to M4 track. They lay on the M5 strap pairs at x 241.1 and 243.9 um, whose stacks join every rail. The spine's M5 straps were laid out from the die's edge at the lane's pitch, and the east lanes are mirrored, so the straps stood on the M5 tracks of 26 pins of each east lane (most of them descriptor pins) and of 9 pins of each west lane. Those nets could not run down their own track past the strap's end, 1 um from the lane's edge, and had to leave it there, beside the stacks. flow/top_capacity.tcl, the spine's counterpart of the band's count, gives the cost at those columns on T17: M4 kept 9.0 tracks a gcell at the strap columns of the port windows against 11.9 elsewhere, the strap columns at x 241.1 and 243.4 to 244.0 um had 177 M4 tracks across the spine against 250, and T17's detailed route used 176 of them.

The grid script now finds the pins by query and moves each half's spine straps, with their stacks, by the least shift that keeps every pin's M5 track and its landing on M4 a spacing away; each pair near the pins then trims its place by at most 0.08 um into the gap that the lane leaves at its own straps. The west half moved 0.052 um and the east half 1.240 um, and no pin stands on a strap's footprint any more (0 of 213 on each lane). The M7 straps did not move, since none takes a track that the pins need. Three further changes followed from the counts and the maps:

- Each spine strap joins every second rail of its net, the next strap the others, so that the landings at each strap column take half as many M4 tracks (10.5 left a gcell in the port windows against 9.0, run T37). Each rail is still joined every 5.4 um.
- Each stream's ports stand on the north edge over its lanes' ingress pins, not all at the middle (doc/integration.rst, Outline and ports). The beat had run from ports at x 190 to 250 um to ingress registers at x 130 to 170 um and back to the lanes' pins along the port windows; the first detailed pass fell from 2,183 violations (T20) to 851 (T27). A port over a lane keeps inside one gcell, since one that crossed a gcell edge was given the gcell beside its track, where no layer runs along the edge (T36).
- The placement repairs slew once more after its incremental placement (T30, below).

The shares were counted as in the band, on a top routed without them, and held back at global route. The band's rule starts from the tracks that stay free over a strap pitch, and in the spine that failed: detailed routing took 10.3 M4 tracks a gcell in the west port window where 8.4 stay free over a pitch, because the spine's wires are short and pass the stacks with jogs, and the shares so counted (M4 0.37) left all three placements congested at global route (T23 to T25). The spine's shares therefore start from each gcell's free tracks. The router takes a region adjustment at a box's first row and column as more than the share (boxes that abut left 7 and 9 edges over where they meet, T28 and T29, and one box over the spine left 3 to 6 in the row below it, T49, T50 and T52), so the flow holds back the largest of the regions' shares as layer adjustments, which act on the spine and the channel alone because the lanes block M1 to M6. Counted on T37: M2 0.15, M3 0.17, M4 0.16, M5 0.11, M6 0.15.

.. list-table::
   :header-rows: 1

   * - Run
     - Change, placement
     - Global route
     - Detailed route
     - Setup, hold after routing (ps)
   * - T20
     - straps off the pins, seed 2, no share held back
     - no overflow
     - 0 after 6 passes (2,183 at the first)
     - +35.9, +10.1
   * - T21
     - as T20, seed 1
     - no overflow
     - 0 after 7 passes (2,302), 0 again after the repair
     - +20.9, +9.9
   * - T22
     - as T20, density 0.58
     - no overflow
     - 0 after 8 passes (2,240)
     - +42.6, +10.1
   * - T23 to T25
     - shares counted on T20 by the band's rule (M4 0.37), seeds 2 and 1, density 0.58
     - congested (GRT-0116, GRT-0116, 2,487 edges)
     - not run
     -
   * - T46 to T48
     - shares counted on T20 from each gcell's free tracks, as region boxes
     - 432, 438 and 453 edges over at x 160 to 250 um, where the beat ran along the windows
     - not run
     -
   * - T26
     - ports over the ingress pins, T46's shares
     - 9 edges over, all at x 225.7 um where two boxes meet
     - not run
     -
   * - T27
     - ports over the ingress pins, no share held back
     - no overflow
     - 0 after 6 passes (851)
     - +49.4, +10.1
   * - T28 to T30
     - regions' shares counted on T27, seed 2, seed 1, density 0.58
     - 9 and 7 edges over at x 225.7 um; T30 stopped at the clock tree (slew of 469 ps at six spare flops' scan enables)
     - not run
     -
   * - T31
     - repair after the incremental placement, no share held back
     - no overflow
     - 0 after 7 passes (765)
     - +44.0, +10.1
   * - T32 to T35
     - one box over the spine with the largest share counted on T31, seeds 2, 1, density 0.58, seed 3
     - 11, 18, 4 and 191 edges over, in the row below the box at the channel and at x 200 to 240 um
     - not run
     -
   * - T36
     - straps joined to every second rail
     - stopped: a north port over a lane crossed a gcell edge
     - not run
     -
   * - T37
     - ports kept inside a gcell, no share held back
     - no overflow
     - 0 after 6 passes (670)
     - +53.8, +10.2
   * - T49 to T52
     - one box over the spine with the largest share counted on T37, seeds 2, 1, 3, density 0.58
     - 4, 6, 85 and 3 edges over, in the row below the box at the channel
     - not run
     -
   * - T38
     - the release flow: T37's shares as layer adjustments, seed 2
     - no overflow, setup +51.5
     - 0 after 6 passes (694), 0 again after the repair
     - +70.3, +10.1
   * - T39
     - as T38, seed 1
     - 5 edges over, at x 224 um
     - not run
     -
   * - T40
     - as T38, seed 3
     - 86 edges over, at x 210 to 232 um
     - not run
     -
   * - T41
     - as T38, density 0.58
     - 1 edge over, at x 224 um
     - not run
     -
   * - T42 to T44
     - as T38 with no share held back: seed 1, seed 3, density 0.58
     - no overflow
     - 0 after 6 passes each (719, 1,221 and 739 at the first)
     - +45.4, +51.5, +50.2; hold +10.1 each

At the shares held back, the spine's place with the least room is now its middle, x 210 to 232 um, which every net between the two halves crosses: 383 nets in T38 (123 of the ring, 87 of the arbiter, 68 of the counters and registers, 56 of scan), against 388 in T14. Seed 2 routes globally there without overflow, and seed 1, seed 3 and density 0.58 leave 5, 86 and 1 gcell edges one or two tracks over. The layer adjustments hold back the largest region's share everywhere, 0.16 on M4 where the middle's own counts were 0.12 (channel) and 0.05 (the rest), since this router cannot hold back a share by region cleanly. Without the shares held back all four placements route in detail to no violation in six passes, where release 1.2 needed 41 at seed 2 and left 1 and 8 violations at the others, so detailed routing has margin in the spine; the margin that the counted shares ask of the global route is met by one placement of four. The spine's height is bound by the strip's ratio (specification, Floorplan), so more room at the middle would have to come from fewer nets across it, which no run has tried.

The release top, T45, is T38's flow run in the project's build at 8 threads; its final DEF equals T38's byte for byte.

Demand over free tracks on M2 to M4 in the spine from x 160 to 280 um, as flow/band_maps.py draws it from flow/top_capacity.tcl's counts of each stage's global route (green low, red at the tracks, magenta over), in release 1.2 (T17: mean 0.57, largest 1.17, 8 gcells over) and in release 1.3 (T45: mean 0.41, largest 0.83, none over):

.. image:: ../doc/images/spine_demand_release_1_2.png
   :alt: Spine demand over free tracks in release 1.2, run T17

.. image:: ../doc/images/spine_demand_release_1_3.png
   :alt: Spine demand over free tracks in release 1.3, run T45

The strap at x 240 um with the east lanes' descriptor pins, drawn by flow/spine_closeup.tcl from x 230 to 252 um and y 48 to 64 um: in T19 the M5 strap pairs stand under the pins, with the eight violations marked, and in T45 they stand in the gaps between the pins.

.. image:: ../doc/images/spine_closeup_release_1_2.png
   :alt: Spine close-up of run T19 with its violations

.. image:: ../doc/images/spine_closeup_release_1_3.png
   :alt: Spine close-up of run T45

Margins of release 1.5 (K51 to K53, T56 to T64)
-----------------------------------------------

Release 1.5 synthesises the RTL that carries the size floor of 64 and ``REVISION`` 0x05, so every cell moves, and the margins were shown again on the new netlists with the floorplans, grids, pin orders, spare groups, strap rules and counted shares of release 1.3. The lane's runs ran the flow's stages with the seed from ``LANE_PLACE_SEED`` in a build folder of their own. Where a global route left an edge over the held-back shares, a copy of the global route stage that reports the count instead of stopping took the placement on to detailed routing, so that the detailed route could be judged.

On the new lane netlist, seeds 1 and 2 each leave one gcell edge one track over the shares after repair, and neither is over the router's own capacity ("all have free tracks"). Seed 1's edge lies at the band's top edge under ``u_gear_8`` (x 159.6 um, y 7.4 to 8.0 um), seed 2's on the lane's north edge over the channel between ``u_gear_5`` and ``u_gear_6`` (x 107.2 um), where timing-driven placement put part of the gear read-back multiplexer, whose outputs run east over three macros to the ring station. Seed 3 routes without overflow and is the flow's seed from this release (run L17 is its layout). All three routed in detail to no violation. Routing every net again after repair, in place of the incremental route, left seed 2's edge and raised seed 1's to 52 edges, and routability-driven global placement gave the same placements, so neither was kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Global route, edges over the shares after repair
     - Detailed route, violations by pass
     - Setup at SS after detailed route (ps)
   * - K51
     - seed 1
     - 1 (105 before repair)
     - 4,329, 1,930, 1,785, 989, 789, 44, 17, 15, 7, 5, 0; then the repair's reroute from 83 to 0
     - +7.4, hold +9.9
   * - K52
     - seed 2
     - 1
     - 4,384, 2,807, 2,646, 1,700, 1,158, 0; then the repair's reroute from 72 to 0
     - +22.1, hold +10.0
   * - K53 (L17)
     - seed 3
     - 0 (23 before repair)
     - 3,185, 1,441, 1,088, 606, 414, 8, 4, 3, 0
     - +24.2, hold +9.8

The top's four placements of release 1.3 (seed 2, which the flow keeps, seeds 1 and 3, and density 0.58 at seed 2) were run with the new lane's views. Each leaves one to four gcell edges one or two tracks over the shares at the middle of the spine (x 211 to 237 um, y 50 to 58 um), where every net between the two halves crosses, and none over the router's own capacity. Each routes in detail to no violation. The top's global route stage now writes the count of edges over the shares (``6_groute_before_repair_overflow.txt`` and ``6_groute_overflow.txt``) and goes on, and the detailed route's check of no violation stays the gate.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Edges over the shares, before and after repair
     - Detailed route, violations by pass
     - Setup at SS after detailed route (ps)
   * - T56
     - seed 2 (the flow's)
     - 1, 1
     - 723, 154, 50, 37, 17, 1, 0; then the repair's reroute from 6 to 0
     - +60.6, hold +10.1
   * - T57
     - seed 1
     - 4, 3
     - 624, 123, 61, 48, 20, 0; then from 1 to 0
     - +60.6, hold +10.2
   * - T58
     - seed 3
     - 2, 4
     - 648, 101, 42, 14, 12, 5, 2, 0; then from 6 to 0
     - +74.7, hold +10.1
   * - T59
     - density 0.58, seed 2
     - 1, 1
     - 716, 141, 60, 50, 24, 0; then from 4 to 0
     - +61.6, hold +9.9

The top's constraints then gave the lanes' views the doubled derate (runs/flat_timing.rst, F11), which the top's layout reads too, so timing-driven placement and repair moved the top's cells again. The four placements were run once more with it (T61 to T64). T61 is the release's top, the same layout as run M12's. Seed 1 now routes globally without an edge over the shares, and every placement again routes in detail to no violation:

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Edges over the shares, before and after repair
     - Detailed route, violations by pass
     - Setup at SS after detailed route (ps)
   * - T61
     - seed 2 (the flow's)
     - 6, 5
     - 775, 168, 82, 40, 15, 0; then the repair's reroute from 3 to 0
     - +57.6, hold +10.1
   * - T62
     - seed 1
     - 0, 0
     - 745, 162, 93, 36, 23, 0; then from 6 to 0
     - +60.6, hold +10.1
   * - T63
     - seed 3
     - 2, 2
     - 645, 129, 57, 41, 23, 0; then from 13 to 0
     - +55.1, hold +10.1
   * - T64
     - density 0.58, seed 2
     - 1, 1
     - 687, 113, 41, 15, 10, 0; then from 1 to 0
     - +44.3, hold +10.1

Neither level shows its global-route margin at the counted shares for every placement: the lane for one of three seeds and the spine for one of four, the top's own placement among those that do not, each by one or two tracks at one to six edges. The detailed route of every placement is clean, so the shares as counted on release 1.2's lane and release 1.3's top are slightly above what these netlists leave. They were not counted again.
