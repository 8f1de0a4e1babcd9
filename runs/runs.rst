Runs
====

One row per run that decided something. A run's name is a letter for its kind and a number that counts up and is never given to another run: S synthesis, D and P the first placements, B bench, G gate-level BIST, F flat timing, R the RTL freeze, U, O and W the outline, I the top's grid and drop, K the lane's band, L and T sign-off layouts of the lane and the top, M ``make signoff`` from a clean checkout, V ``signoff run --release``, H ``make handoff``, C sign-off's DRC on further draws of windows, E the layout of a metal-only change and P the power split. A letter with a suffix (O11b, U1p) is a second try of that run's placement. Setup slack is at the SS corner with 5% OCV and 27 ps uncertainty, with ideal clocks before the clock tree. Hold before the clock tree is reported, not repaired. Area is the placed standard-cell area without macros. Each run has a record beside this file where it changed the design or the flow. A commit given as "after" is the one before the commit that took in the run's changes, because the run was made on a working copy that held them. Drop and power figures rest on the memories' typical views and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - before c67a0a6
     - lane
     - synthesis
     - 0 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 1,950
     - `hash_width.rst`_
   * - D1
     - before 39a0e81
     - lane
     - global placement
     - -224
     - \-
     - \-
     - \-
     - \-
     - \-
     - `first_placement.rst`_
   * - D2
     - before 39a0e81
     - lane
     - global placement
     - -101
     - \-
     - \-
     - \-
     - \-
     - \-
     - `first_placement.rst`_
   * - P1
     - b94b78a
     - lane
     - detailed placement
     - 0 (slack +38.7)
     - 0
     - -10.2
     - not routed
     - not routed
     - 2,323
     - `first_placement.rst`_
   * - P2
     - b94b78a
     - top
     - detailed placement
     - 0 (slack +53.1)
     - 0
     - -11.4
     - not routed
     - not routed
     - 1,446
     - `first_placement.rst`_
   * - B1
     - b94b78a
     - top
     - sign-off lock, design, bench, coverage, mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `bench_b1.rst`_
   * - B2
     - 7994be2 and the bench of the next commit
     - top
     - sign-off design, bench, coverage, mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `bench_b1.rst`_
   * - L5
     - before 83a7e55
     - lane
     - whole sign-off: FAIL (crossings, power, ir, record)
     - 0 (slack +18.6)
     - 0
     - +11.9
     - 0
     - 0
     - 2,503
     - `lane_signoff.rst`_
   * - L6
     - 07dbc7e
     - lane
     - whole sign-off: PASS
     - 0 (slack +18.6)
     - 0
     - +11.9
     - 0
     - 0
     - 2,503
     - `lane_signoff.rst`_
   * - T3
     - before c466815
     - top
     - whole sign-off: FAIL (levels, record)
     - 0 (slack +47.2)
     - 0
     - +12.2
     - 0
     - 0
     - 1,643
     - `top_signoff.rst`_
   * - T4
     - 545cf00
     - top
     - whole sign-off: FAIL (ir)
     - 0 (slack +47.2)
     - 0
     - +12.2
     - 0
     - 0
     - 1,643
     - `top_signoff.rst`_
   * - M1
     - 422621f
     - both
     - make signoff from a clean checkout: lane PASS, top OPEN (ir)
     - 0 (lane +18.6, top +47.2)
     - 0
     - +11.9, +12.2
     - 0
     - 0
     - 2,503 a lane, 1,643 top
     - `top_signoff.rst`_
   * - G1
     - 422621f (netlists of run M1)
     - both
     - gate-level memory BIST: 37 of 37 runs pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `bist_gl.rst`_
   * - H1
     - b35fd9c and scripts not yet committed (layouts of 422621f)
     - both
     - ``make handoff``: 27 views, read back
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `handoff.rst`_
   * - U1
     - after a8ce99a (placement of 422621f)
     - top
     - detailed route, the flow's own timing
     - 0 (slack +44.7)
     - 0
     - +12.3
     - 0
     - 0 router violations
     - 1,377
     - `top_buffers.rst`_
   * - U1p
     - after a8ce99a (floorplan of 422621f)
     - top
     - detailed route, the flow's own timing
     - 0 (slack +59.4)
     - 0
     - +10.1
     - \-
     - 0 router violations
     - 1,272
     - `top_buffers.rst`_
   * - R1
     - after 75423d7
     - both
     - synthesis; crossings PASS at both levels, bench 13 of 13, gate-level 24 of 24 a level
     - \-
     - \-
     - \-
     - \-
     - \-
     - top 957, lane 7,742 with the macros (synthesis)
     - `rtl_freeze.rst`_
   * - F1
     - 4927895 and scripts not yet committed (sign-off outputs of 422621f)
     - strip
     - flat timing of every copy in every mode: 126 passed, 0 failed
     - 0 (slack +15.8)
     - 0
     - +12.2
     - \-
     - \-
     - \-
     - `flat_timing.rst`_
   * - B3
     - 4927895 and the bench of 203b014
     - top
     - sign-off design, bench, coverage, mutants (bench 16 of 16 items, mutants 28 of 30)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `bench_b3.rst`_
   * - O1
     - after fe86ada, RTL of 3550797
     - lane
     - global route: overflow
     - 0 (slack +8.4 after the clock tree)
     - 0
     - \-
     - 43% of the lane
     - not routed
     - \-
     - `outline.rst`_
   * - O2
     - after fe86ada, RTL of 3550797
     - lane
     - detailed route
     - 0 (slack +13.1 at global route)
     - 0
     - \-
     - 0
     - 1,165 router violations
     - \-
     - `outline.rst`_
   * - O3
     - after fe86ada, RTL of 3550797
     - lane
     - global route: overflow
     - \-
     - \-
     - \-
     - 1,282 gcell edges short
     - not routed
     - \-
     - `outline.rst`_
   * - O4
     - after fe86ada, RTL of 3550797
     - lane
     - placement, the same as O2's
     - \-
     - \-
     - \-
     - \-
     - as O2
     - \-
     - `outline.rst`_
   * - O5
     - after fe86ada, RTL of 3550797
     - lane
     - detailed route: the router rests
     - 0 (slack +2.6 at global route)
     - 0
     - \-
     - 0
     - 53,015 router violations
     - \-
     - `outline.rst`_
   * - O6
     - after fe86ada, RTL of 3550797
     - lane
     - detailed route
     - -22.5 at global route
     - \-
     - \-
     - 0
     - 37,959 router violations
     - \-
     - `outline.rst`_
   * - O7
     - after fe86ada, RTL of 4927895
     - lane
     - detailed route
     - 0 (slack +11.2 at global route)
     - 0
     - \-
     - 0
     - 29,071 router violations
     - \-
     - `outline.rst`_
   * - O8
     - after fe86ada, RTL of 4927895
     - lane
     - detailed route, stopped
     - 0 (slack +7.7 at global route)
     - 0
     - \-
     - 0
     - 39,629 router violations
     - \-
     - `outline.rst`_
   * - O9
     - after fe86ada, RTL of 4927895
     - lane
     - detailed route; drop 0.82% VDD and 0.87% VSS against 0.5%
     - 0 (slack +12.7 after routing)
     - 0
     - \-
     - 0
     - 0 router violations
     - \-
     - `outline.rst`_
   * - O10
     - after fe86ada, RTL of 4927895
     - lane
     - global route: overflow
     - \-
     - \-
     - \-
     - 1 gcell edge, on M6 at (165.3, 41.6)
     - not routed
     - \-
     - `outline.rst`_
   * - O11
     - after fe86ada, RTL of 4927895
     - lane
     - detailed route; drop 0.82% VDD and 0.87% VSS against 0.5%
     - 0 (slack +11.5 after routing)
     - 0
     - \-
     - 0
     - 0 router violations
     - \-
     - `outline.rst`_
   * - O11b
     - after fe86ada, RTL of 4927895
     - lane
     - detailed route: the router rests
     - -44.5 at global route
     - \-
     - \-
     - 0
     - 5,270 router violations
     - \-
     - `outline.rst`_
   * - O12
     - after fe86ada, RTL of 4927895
     - lane
     - detailed route; sign-off ir PASS, drop 0.44% VDD and 0.38% VSS
     - -6.6 after routing
     - -6.6 (one endpoint)
     - \-
     - 0
     - 0 router violations
     - \-
     - `outline.rst`_
   * - I1
     - 422621f (sign-off of run M1)
     - top
     - sign-off's drop solution taken apart by segment: 6.59% VDD, 6.26% VSS against 2.0% (estimate)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `ir_drop.rst`_
   * - I2
     - after 2f22c33
     - top
     - floorplan, old grid on the new outline: drop 5.82% VDD, 9.49% VSS (estimate)
     - \-
     - \-
     - \-
     - 4% of the die, 1,986 gcell edges short (global route on the same files)
     - \-
     - \-
     - `ir_drop.rst`_
   * - I3
     - after 2f22c33
     - top
     - floorplan, new grid: drop 1.23% VDD, 1.14% VSS (estimate); sign-off early checks PASS on a placed top
     - \-
     - \-
     - \-
     - 4% of the die, 841 gcell edges short (global route on the same files)
     - M6 to M9 rules only: the V6.M7.AUX.2 (28) and V7.M8.AUX.2 (476) markers
     - \-
     - `ir_drop.rst`_
   * - I4
     - after 2f22c33
     - lane
     - sign-off power only: 47.6 mW, 31.7 mW in the memories (estimate; the lane's outputs were rewritten during the run)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `ir_drop.rst`_
   * - O13
     - after 8ac4cf0
     - lane
     - detailed route, with an M4 obstruction beside the FIFO's pins from the floorplan on
     - -29.6 at global route
     - \-
     - \-
     - 0
     - 35,607
     - \-
     - `outline.rst`_
   * - L7
     - 2f22c33
     - lane
     - sign-off: 28 checks pass, record fails (old figures); with --record SIGNOFF PASS
     - 0 (slack +10.7)
     - 0
     - +9.5
     - 0
     - 0
     - 2,501
     - `closure.rst`_
   * - T5
     - 8ac4cf0
     - top
     - sign-off: 27 pass; ir fails only on its stale pending row (1.26%, 1.18%), drc fails (M4.S.2 beside the FIFO's pins), record holds old figures
     - 0 (slack +22.1)
     - 0
     - +9.5
     - 0
     - 30 markers
     - 1,270
     - `closure.rst`_
   * - L8
     - 3584752
     - lane
     - sign-off with --record: SIGNOFF PASS
     - 0 (slack +10.7)
     - 0
     - +9.5
     - 0
     - 0
     - 2,501
     - `closure.rst`_
   * - T6
     - 3584752
     - top
     - sign-off with --record: SIGNOFF PASS
     - 0 (slack +22.1)
     - 0
     - +9.5
     - 0
     - 0
     - 1,270
     - `closure.rst`_
   * - M2
     - ece2d2a
     - both
     - make signoff from a clean checkout: lane PASS, top PASS, flat 126 passed, own checks 4 passed (54 min)
     - 0 (lane +10.7, top +22.1, flat +22.1)
     - 0
     - +9.5, +9.5, flat +9.5
     - 0
     - 0
     - 2,501 a lane, 1,270 top
     - `release.rst`_
   * - H2
     - ece2d2a
     - both
     - make handoff on the build of M2: 27 views read back, scan reports with every flop on a chain
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `release.rst`_
   * - V1, V2
     - ece2d2a
     - lane, top
     - signoff run --release on the build of M2
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `release.rst`_
   * - F2
     - ece2d2a (layouts), b1e2d7d (check)
     - both
     - flat timing at SS, TT and FF in every mode: 411 passed
     - 0 (strip +22.1)
     - 0
     - +9.5
     - \-
     - \-
     - \-
     - `flat_timing.rst`_
   * - B4
     - 8e8930d
     - top
     - bench with the identity register: 14 of 14 runs, sign-off design, bench and coverage
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `bench_b4.rst`_
   * - K1 to K15
     - after a9ef117
     - lane
     - capacity count of the band; route settings at global and detailed route
     - K2 -6.6 after route
     - \-
     - K2 +10.3
     - none to 543 edges short
     - 0 to 40,146
     - \-
     - `band.rst`_
   * - K16 to K21
     - after a9ef117
     - lane
     - spare cells and the band's density cap, three placements; the counted shares
     - K17 +14.0 at global route
     - \-
     - \-
     - K19: 14 edges short
     - K16: 1,074; K17, K18: 0
     - \-
     - `band.rst`_
   * - L9
     - 8f6fecc
     - lane
     - sign-off with --record: SIGNOFF PASS
     - 0 (slack +18.0)
     - 0
     - +9.5
     - 0
     - 0
     - 2,483
     - `eco_readiness.rst`_
   * - T7 to T9
     - after 8f6fecc
     - top
     - global route with the new netlist and the spares
     - \-
     - \-
     - \-
     - 5 edges short
     - not routed
     - \-
     - `eco_readiness.rst`_
   * - T10
     - 9a7b53a
     - top
     - sign-off with --record: SIGNOFF PASS
     - 0 (slack +55.6)
     - 0
     - +9.7
     - 0
     - 0
     - 1,289
     - `eco_readiness.rst`_
   * - M3
     - e549109
     - both
     - make signoff from a clean checkout: lane PASS, top PASS, own checks passed, flat 393 passed, 18 failed on the spares' open outputs (37 min)
     - 0 (lane +18.0, top +55.6)
     - 0
     - +9.5, +9.7
     - 0
     - 0
     - 2,483 a lane, 1,289 top
     - `release.rst`_
   * - M4
     - a427464
     - both
     - make signoff from a clean checkout: lane PASS, top PASS, flat 411 passed (F3), own checks 4 passed (37 min)
     - 0 (lane +18.0, top +55.6, flat +40.0)
     - 0
     - +9.5, +9.7, flat +4.6
     - 0
     - 0
     - 2,483 a lane, 1,289 top
     - `release.rst`_
   * - V3 to V6, H3
     - e549109, a427464
     - lane, top
     - signoff run --release on M3's lane (V3) and on M4's build (V5, V6; V4 stopped); make handoff on M4's build: 27 views read back
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `release.rst`_
   * - K22 to K25
     - after 2bbf881
     - lane
     - a match stage for the mask tests, byte positions held under their macros, the ports east of the macro row, the counted shares
     - K22 +13.2 at global route
     - \-
     - \-
     - K23 stops (1,180 nets over 879 tracks); K24: 97 and 8 edges short
     - K22: 3,502; K25: 33,292
     - \-
     - `band.rst`_
   * - K26, K27
     - after 2bbf881
     - lane
     - ports east of the macro row alone (K26), neither change (K27)
     - K26 +3.8 at global route, +13.7 after route
     - 0
     - +9.6
     - 0
     - 0
     - \-
     - `band.rst`_
   * - K28 to K33
     - after 2bbf881
     - lane
     - ports east: three placements with the counted shares held back and without them, the band's east end capped
     - K30 +17.1, K31 +12.7 after route
     - 0
     - +10.1, +9.9
     - K28: 1 edge short; K29: 26; K33: 7; K30, K31: 0
     - K30, K31: 0
     - \-
     - `band.rst`_
   * - L10
     - ba2e58d
     - lane
     - sign-off with --record: SIGNOFF PASS (the release 1.2 lane, K26 repeated at 8 threads)
     - 0 (slack +18.2)
     - 0
     - +9.7
     - 0
     - 0
     - 2,511
     - `band.rst`_
   * - T11 to T13
     - ba2e58d
     - top
     - three placements with the lanes of L10 (seed 2, seed 1, density 0.58), routed
     - T11 +25.9, T12 +30.1, T13 +29.5 after route
     - 0
     - +10.2, +10.1, +10.1
     - 0
     - 0
     - \-
     - `band.rst`_
   * - K34 to K45
     - after ba2e58d
     - lane
     - the write data on the ingress wires with the shares of release 1.1 held back; densities 0.62, 0.60, 0.58; seeds 1 to 3; pin channel 4 widened
     - K36 +12.7 at global route
     - \-
     - \-
     - K34, K36 to K39: none; K35: 8 edges short; K40: 1; K41: 4; K42 to K45: 2, 3, 21, 0
     - K39: 0
     - \-
     - `band.rst`_
   * - L11, T14 to T16
     - 43bfaf3
     - lane, top
     - sign-off with --record: SIGNOFF PASS at both levels; the top's three placements routed
     - 0 (lane +25.1, top +27.6)
     - 0
     - +8.2, +6.5
     - 0
     - 0
     - 2,511 a lane, 1,277 top
     - `band.rst`_
   * - M5
     - 43bfaf3
     - both
     - make signoff from a clean checkout: lane PASS, top PASS, flat 411 passed, own checks 4 passed; superseded by the shares counted again
     - 0
     - 0
     - \-
     - 0
     - 0
     - \-
     - `release.rst`_
   * - K46 to K50
     - after 43bfaf3
     - lane
     - the shares counted on the release 1.2 lane (M3 0.11, M4 0.27, M5 0.11) and three seeds and density 0.58 with them held back
     - K47 +21.6, K48 +21.3, K49 +9.4 after route
     - 0
     - +10.1, +9.8, +10.2
     - K47 to K49: none; K50: 31 edges short
     - K46 to K49: 0
     - \-
     - `band.rst`_
   * - L12, T17 to T19
     - f805b25
     - lane, top
     - sign-off with --record of the release 1.2 lane and top; the top's three placements
     - 0 (lane +25.7, top +54.2)
     - 0
     - +8.5, +9.5
     - 0
     - T17: 0; T18: 1; T19: 8
     - 2,515 a lane, 1,263 top
     - `band.rst`_
   * - B5
     - 43bfaf3
     - RTL
     - bench with the queue fill and the ring frame checks: make sim 14 of 14, model cases, four-state 14 of 14
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `bench_b5.rst`_
   * - M6
     - f805b25
     - both
     - make signoff from a clean checkout: lane PASS, top PASS, flat 411 passed (F5), own checks 4 passed (54 min, machine shared)
     - 0 (lane +25.7, top +54.2, flat +54.2)
     - 0
     - +8.5, +9.5, flat +4.7
     - 0
     - 0
     - 2,515 a lane, 1,263 top
     - `release.rst`_
   * - V9, V10, H5, C1 to C6
     - f805b25
     - lane, top
     - signoff run --release on M6's build (both PASS); make handoff (27 views read back); the drc group with seeds 2 to 5 (lane) and 2, 3 (top), each PASS
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - `release.rst`_
   * - T20 to T22
     - after 1f6e893
     - top
     - detailed route with the spine's M5 straps off the lanes' pins: seed 2, seed 1, density 0.58, no share held back
     - 0 (+35.9, +20.9, +42.6)
     - 0
     - +10.1, +9.9, +10.1
     - 0
     - 0
     - \-
     - `band.rst`_
   * - T23 to T37, T46 to T52
     - after d60dfd2
     - top
     - global route with counted shares; ports over the ingress pins (T26 on), straps to every second rail (T36 on); see the record
     - \-
     - \-
     - \-
     - 0 to 2,487 edges
     - T27, T31, T37: 0
     - \-
     - `band.rst`_
   * - T38 to T44
     - after 03750be
     - top
     - the release flow at seed 2 (T38, routed), seed 1, seed 3, density 0.58 with the shares (5, 86, 1 edges over); the same three without shares, each routed
     - 0 (T38 +70.3; T42 to T44 +45.4, +51.5, +50.2)
     - 0
     - +10.1
     - T38: 0
     - 0
     - \-
     - `band.rst`_
   * - L13, T45
     - 1217853
     - lane, top
     - sign-off with --record: lane PASS; top FAIL only in levels, run before the lane's run had ended, with the lanes' power left out
     - 0 (+25.7, +76.5)
     - 0
     - +8.5, +9.9
     - 0
     - 0
     - 2,515 a lane, 1,291 top
     - `band.rst`_
   * - L14, T53
     - b4a57d7
     - lane, top
     - sign-off with --record on the GDS without date stamps: SIGNOFF PASS at both levels
     - 0 (+25.7, +76.5)
     - 0
     - +8.5, +9.9
     - 0
     - 0
     - 2,515 a lane, 1,291 top
     - `release.rst`_
   * - B6
     - b508f13
     - RTL
     - bench with gear_reset, register_switch and the survivors' checks: make sim 16 of 16, four-state 16 of 16
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `bench_b6.rst`_
   * - M7
     - b4a57d7
     - both
     - make signoff from a clean checkout: lane PASS, top PASS, flat 411 passed, own checks passed, strip check failed the north ports against the middle fifth
     - 0 (+25.7, +76.5, flat +73.2)
     - 0
     - +8.5, +9.9, flat +1.0
     - 0
     - 0
     - 2,515 a lane, 1,291 top
     - `release.rst`_
   * - M8
     - bffa743
     - both
     - make signoff from a clean checkout: lane PASS, top PASS, flat 411 passed (F6), own checks 4 passed (66 min)
     - 0 (+25.7, +76.5, flat +73.2)
     - 0
     - +8.5, +9.9, flat +1.0
     - 0
     - 0
     - 2,515 a lane, 1,291 top
     - `release.rst`_
   * - V11, V12, H6, C7 to C48
     - b4a57d7, bffa743
     - lane, top
     - signoff run --release on M7's build (both PASS); make handoff on M8's build (27 views read back); the drc group with lane seeds 6 to 25 and top seeds 2 to 23, each PASS
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - `release.rst`_
   * - B7
     - 0495ca1
     - RTL
     - release 1.4's bench: small_sizes fails on release 1.3's RTL (latency 524, 499, 495 at sizes 9, 32, 55; 56 holds) and passes on the patched RTL; make eco-sim 17 of 17, four-state 17 of 17
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `bench_b7.rst`_
   * - E1
     - before ad5126c
     - both
     - make eco-layout on release 1.3's build: the lane's change with spare_g12_ao21_1 and the top's REVISION 0x04, each routed in one pass with no violation and no cell moved
     - 0 (+21.6, +70.3, the flow's extraction)
     - 0
     - +10.1, +10.1
     - 0
     - 0
     - 2,515 a lane, 1,291 top
     - `release.rst`_
   * - L15, T54, C49 to C51
     - before ad5126c
     - lane, top
     - sign-off of E1 without the function group, each PASS (frozen, equivalence to the patched RTL, timing, layout, DRC, LVS); the drc group with lane seeds 2 to 4, each PASS
     - 0 (+25.7, +76.5)
     - 0
     - +8.5, +9.9
     - 0
     - 0
     - 2,515 a lane, 1,291 top
     - `release.rst`_
   * - L16, T55
     - 0495ca1, e94742f
     - lane, top
     - sign-off of E1 with the change's configurations and --record: lane PASS (29 checks), top PASS (30 checks); identity passes on T55's final netlist
     - 0 (+25.7, +76.5)
     - 0
     - +8.5, +9.9
     - 0
     - 0
     - 2,515 a lane, 1,291 top
     - `release.rst`_
   * - F7
     - e94742f
     - both
     - flat timing on L16's and T55's netlists and extractions: 411 passed
     - 0 (flat +73.2)
     - 0
     - flat +1.0
     - \-
     - \-
     - \-
     - `release.rst`_
   * - M9
     - 1ad9888
     - both
     - make signoff from a clean checkout: the base equal to release 1.3's checksums, the change equal to E1, lane PASS, top PASS, flat 411 passed (F8), own checks 4 passed (60 min)
     - 0 (+25.7, +76.5, flat +73.2)
     - 0
     - +8.5, +9.9, flat +1.0
     - 0
     - 0
     - 2,515 a lane, 1,291 top
     - `release.rst`_
   * - V13, V14, H8
     - 1ad9888
     - lane, top
     - signoff run --release on M9's build (both PASS); make handoff on M9's build (27 views of the change read back)
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - `release.rst`_
   * - B8
     - af7f3e6
     - both
     - the bench with CHK_EXPECTED_REVISION: 17 of 17 on the RTL with 5; identity, ring and resets fail with 4 and a run without it stops at 0 ns; identity passes with 5 and fails with 4 on T60's final top netlist
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `bench_b8.rst`_
   * - K51
     - after 0eac0fb
     - lane
     - release 1.5 netlist, seed 1: global route 1 edge over the shares after repair (105 before), detailed route to 0 violations
     - +7.4
     - 0
     - +9.9
     - 1
     - 0
     - \-
     - `band.rst`_
   * - K52
     - after 0eac0fb
     - lane
     - release 1.5 netlist, seed 2: global route 1 edge over the shares after repair, detailed route to 0 violations
     - +22.1
     - 0
     - +10.0
     - 1
     - 0
     - \-
     - `band.rst`_
   * - K53, L17
     - after 0eac0fb
     - lane
     - release 1.5 netlist, seed 3, the flow's: no overflow, routed, final; sign-off FAIL on record alone (cell area and wire length below release 1.4's)
     - +21.4
     - 0
     - +10.0
     - 0
     - 0
     - 2,457
     - `band.rst`_
   * - L18
     - 0eac0fb
     - lane
     - sign-off of L17's layout with --record: PASS
     - +21.4
     - 0
     - +10.0
     - 0
     - 0
     - 2,457
     - `release.rst`_
   * - T56
     - 0eac0fb
     - top
     - release 1.5, seed 2 with L17's views: 1 spine edge over the shares before and after repair, routed, final; sign-off with --record PASS
     - +65.9
     - 0
     - +9.3
     - 1
     - 0
     - 1,278
     - `band.rst`_
   * - T57 to T59
     - after 0eac0fb
     - top
     - seed 1, seed 3, density 0.58: 3, 4 and 1 spine edges over the shares after repair, each routed in detail to 0 violations
     - +60.6, +74.7, +61.6
     - 0
     - +10.2, +10.1, +9.9
     - 3, 4, 1
     - 0
     - \-
     - `band.rst`_
   * - F9, F10
     - after 21462e2
     - both
     - release 1.4's outputs: the flat check with the same reference register and the endpoint comparison, 531 passed, 42 failed (F9); with the lanes' views from the lane's sign-off extraction in a stand-in of the top's timing, 573 passed (F10)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `flat_timing.rst`_
   * - T60
     - 1879899
     - top
     - sign-off of T56's layout with the lanes' views from L18's extraction, --record: PASS
     - +65.9
     - 0
     - +9.3
     - 1
     - 0
     - 1,278
     - `release.rst`_
   * - P1, P2
     - 883dc57
     - both
     - power split at the sustained workload: 198.926 mW on T55 and L16 (P1), 195.742 mW on T60 and L18 (P2), each equal to sign-off's
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `power.rst`_
   * - F11
     - 252b099
     - both
     - flat timing with the comparison on L18 and T60 (lanes' views from L18's extraction, without their derate): 555 passed, 18 failed, 2.10 to 3.83 ps over the 2 ps bound out of the lanes and from lane to lane
     - 0 (flat +57.5)
     - 0
     - flat +9.3
     - \-
     - \-
     - \-
     - `flat_timing.rst`_
   * - M10, M11
     - 1879899, 36a2bf0
     - both
     - make signoff from clean checkouts, each stopped when a later commit superseded it (the lanes' derate, the configuration's view variable)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `release.rst`_
   * - T61 to T64
     - 252b099
     - top
     - the four placements with the lanes' views derated: seed 2 (the flow's, M12's layout), seed 1, seed 3, density 0.58; 5, 0, 2 and 1 spine edges over the shares after repair, each routed in detail to 0 violations
     - +57.6, +60.6, +55.1, +44.3
     - 0
     - +10.1 each
     - 5, 0, 2, 1
     - 0
     - \-
     - `band.rst`_
   * - C52 to C79
     - 252b099
     - lane
     - sign-off's drc on L17's GDS with seeds 2 to 29, each PASS; with L18's draw 89 of the 102 dense window cells read
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - `release.rst`_
   * - V15
     - f1dc810
     - lane
     - signoff run --release on the project's build, whose lane equals M12's byte for byte: PASS
     - +21.4
     - 0
     - +10.0
     - 0
     - 0
     - 2,457
     - `release.rst`_
   * - M12
     - 252b099
     - both
     - make signoff from a clean checkout: release-check, both layouts and the lane's sign-off passed; the top's sign-off failed, make having written no lanes' sign-off views, and the flat timing with it; own checks 4 passed
     - \-
     - \-
     - \-
     - 5 (top)
     - 0
     - \-
     - `release.rst`_
   * - M12b, F12
     - e44a723
     - both
     - in M12's build: the top's sign-off, 29 passed and record failed against T60's figures (setup +85.1 ps, wire 2.3% longer); flat timing with the comparison (F12): 573 passed, 0 failed, the largest difference 1.2 ps; own checks 4 passed
     - +85.1 (flat +57.5)
     - 0
     - +9.4 (flat +9.4)
     - 5
     - 0
     - 1,282
     - `release.rst`_
   * - T65
     - e44a723
     - top
     - sign-off of M12's top with --record: PASS, its figures recorded
     - +85.1
     - 0
     - +9.4
     - 5
     - 0
     - 1,282
     - `release.rst`_
   * - C80 to C85
     - e44a723
     - top
     - sign-off's drc with seeds 2 to 5 on T56's GDS (C80 to C83) and 3 and 2 on M12's (C84, C85), each PASS; with M12's draw 74 of the release GDS's 96 dense window cells read
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - `release.rst`_
   * - P3, H9
     - e44a723
     - both
     - power split on M12's sign-off runs, 195.779 mW, equal to sign-off's (P3); make handoff on M12's build, 27 views read back (H9)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `release.rst`_
   * - V16, V17
     - e44a723
     - top
     - signoff run --release on M12's build: V16 stopped when M12 lacked the lanes' views, V17 (--release with --record) refused by the command; not run on the release's layout
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `release.rst`_
   * - M13
     - dcd2c71
     - both
     - make signoff from a clean checkout of release 1.5 with the lock's copies, empty build: release-check, both sign-offs (the top's record check against T65), flat (573 passed) and own checks (4) passed; the twelve release checksums equal
     - +21.4 (top +85.1)
     - 0
     - +10.0 (top +9.4)
     - 0 (top 5)
     - 0
     - 2,457 (top 1,282)
     - `release.rst`_
   * - V18
     - dcd2c71
     - lane
     - signoff run --release in M13's build: PASS, 29 passed
     - +21.4
     - 0
     - +10.0
     - 0
     - 0
     - 2,457
     - `release.rst`_
   * - V19
     - dcd2c71
     - top
     - signoff run --release in M13's build: PASS, 30 passed
     - +85.1
     - 0
     - +9.4
     - 5
     - 0
     - 1,282
     - `release.rst`_
   * - L19
     - 7604c0c
     - lane
     - sign-off of the first gated layout (no fold, no rail-end moves): FAIL on ir (VSS 0.50071% at a clock buffer beside gear 4) and record (power, wire); power 43.23 mW with the FIFO addition
     - +28.3
     - 0
     - +6.4
     - 5
     - 0
     - 2,477.5
     - `release.rst`_
   * - Q1
     - 613f55f before
     - lane
     - fold, seed 3, sign-off power and ir only: drop VDD 0.506% beside gear 7, FAIL; 43.31 mW
     - +8.5 (flow)
     - 0
     - +10.2 (flow)
     - 9
     - 0
     - \-
     - `release.rst`_
   * - Q2
     - 613f55f before
     - lane
     - fold, seed 1, power and ir only: drop VSS 0.506% beside gear 7, FAIL; 42.90 mW
     - +10.5 (flow)
     - 0
     - +10.1 (flow)
     - 2
     - 0
     - \-
     - `release.rst`_
   * - Q3
     - 613f55f before
     - lane
     - fold, seed 2, power and ir only: drop VDD 0.58% beside gear 7, FAIL; 43.38 mW
     - +6.8 (flow)
     - 0
     - +9.3 (flow)
     - 14
     - 0
     - \-
     - `release.rst`_
   * - Q4
     - 613f55f before
     - lane
     - strong drivers moved off the rail ends after repair, port buffers too: drop 0.39%; setup missed by 1.1 ps at an input port
     - -1.1
     - -1.1
     - +9.0
     - 14
     - 0
     - \-
     - `release.rst`_
   * - Q5
     - 613f55f before
     - lane
     - as Q4 with port buffers kept: drop 0.40%; setup missed by 1.1 ps at another input port
     - -1.1
     - -1.1
     - +9.2
     - 12
     - 0
     - \-
     - `release.rst`_
   * - Q6
     - 613f55f
     - lane
     - moves before the tree's timing and before global route's repair: drop 0.44%, slack and electrical pass
     - +2.5
     - 0
     - +7.8
     - 23
     - 0
     - \-
     - `release.rst`_
   * - L20
     - 613f55f
     - lane
     - sign-off with --record of the release's lane: PASS, 28 passed; 42.93 mW (41.43 mW without the FIFO addition), drop 0.44%
     - +2.5
     - 0
     - +7.8
     - 23
     - 0
     - 2,424.6
     - `release.rst`_
   * - T66
     - 7fd2011
     - top
     - sign-off with --record of the release's top: PASS, 29 passed; 174.95 mW for the strip (168.95 mW without the additions), drop 1.12%
     - +62.9
     - 0
     - +9.6
     - 30
     - 0
     - 1,291.8
     - `release.rst`_
   * - P4
     - f85fa38
     - both
     - make power-split on T66 and L20: strip 168.948 mW without the FIFO memories' addition, 174.948 mW with it, equal to sign-off's; no FIFO clock edge in the workload
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `power.rst`_
   * - F13
     - f85fa38
     - both
     - flat timing of T66 and L20 with the comparison: 573 passed, 0 failed, the largest difference 1.04 ps
     - +13.7 (lane copies), +62.9 (top)
     - 0
     - +7.8 (lane copies), +9.6 (top)
     - \-
     - \-
     - \-
     - `flat_timing.rst`_
   * - T67
     - f85fa38
     - top
     - top placement seed 1 on the release's lane, routed in detail
     - \-
     - \-
     - \-
     - 65
     - 0
     - \-
     - `release.rst`_
   * - T68
     - f85fa38
     - top
     - top placement seed 3 on the release's lane, routed in detail
     - \-
     - \-
     - \-
     - 277
     - 0
     - \-
     - `release.rst`_
   * - T69
     - f85fa38
     - top
     - top placement seed 4 on the release's lane, routed in detail
     - \-
     - \-
     - \-
     - 118
     - 0
     - \-
     - `release.rst`_
   * - M14
     - f85fa38
     - both
     - make signoff from a clean checkout, empty build, 76 minutes: release-check, both layouts, both sign-offs (record checks against L20 and T66), flat (573 passed) and own checks (4) passed; its sign-off netlists equal L20's and T66's
     - +2.5 (top +62.9)
     - 0
     - +7.8 (top +9.6)
     - 23 (top 30)
     - 0
     - 2,424.6 (top 1,291.8)
     - `release.rst`_
   * - V20
     - f85fa38
     - lane
     - signoff run --release in M14's build: PASS, 29 passed
     - +2.5
     - 0
     - +7.8
     - 23
     - 0
     - 2,424.6
     - `release.rst`_
   * - H10
     - f85fa38
     - both
     - make handoff in M14's build: 27 views built and read back
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `release.rst`_
   * - V21
     - f85fa38
     - top
     - signoff run --release in M14's build: PASS, 30 passed
     - +62.9
     - 0
     - +9.6
     - 30
     - 0
     - 1,291.8
     - `release.rst`_
   * - B9
     - 3296c14
     - top
     - make sim-ring-reset of this commit's bench on release 1.6's RTL (b832f28), in the four-state simulator: 21 of 42 runs fail, every in-flight run
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `release.rst`_
   * - B10
     - after e9582ed
     - top
     - make sim-ring-reset and sim-ring-reset-verilator on release 1.7's RTL: 42 of 42 runs pass in each simulator, 151 s of runs in the four-state simulator
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `release.rst`_
   * - L21
     - e9582ed
     - lane
     - sign-off with --record of the release's lane: PASS, 28 passed; 42.56 mW (41.06 mW without the FIFO addition), drop 0.47%
     - +12.4
     - 0
     - +8.0
     - 0
     - 0
     - 2,447.4
     - `release.rst`_
   * - T70
     - after e9582ed
     - top
     - sign-off with --record of the release's top: FAIL on coverage and mutants only, because each plusarg of the new extra benches became a run of its own; timing, drop and power passed
     - +78.2
     - 0
     - +0.8
     - 3
     - 0
     - 1,313.1
     - `release.rst`_
   * - T71
     - after 3296c14
     - top
     - sign-off with --record of the release's top, the ring reset runs as three extra benches: PASS, 29 passed; 173.36 mW for the strip (167.36 mW without the additions), drop 1.11%
     - +78.2
     - 0
     - +0.8
     - 3
     - 0
     - 1,313.1
     - `release.rst`_
   * - P5
     - a6975fa
     - both
     - make power-split on T71 and L21: strip 167.361 mW without the FIFO memories' addition, 173.361 mW with it, equal to sign-off's; no FIFO clock edge in the workload
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `power.rst`_
   * - M15
     - a6975fa
     - both
     - make signoff from a clean checkout, empty build, 108 minutes beside CI and P5: release-check, both layouts, both sign-offs (record checks against L21 and T71), flat (573 passed) and own checks (4) passed; its sign-off netlists equal L21's and T71's
     - +12.4 (top +78.2)
     - 0
     - +8.0 (top +0.8)
     - 0 (top 3)
     - 0
     - 2,447.4 (top 1,313.1)
     - `release.rst`_
   * - F14
     - a6975fa
     - both
     - flat timing of M15's build (the layouts of T71 and L21) with the comparison: 573 passed, 0 failed, the largest difference 0.91 ps
     - +24.8 (lane copies), +78.2 (top)
     - 0
     - +8.5 (lane copies), +0.8 (top)
     - \-
     - \-
     - \-
     - `flat_timing.rst`_
   * - V22
     - a6975fa
     - lane
     - signoff run --release in M15's build: PASS, 29 passed, 23 minutes
     - +12.4
     - 0
     - +8.0
     - 0
     - 0
     - 2,447.4
     - `release.rst`_
   * - V23
     - a6975fa
     - top
     - signoff run --release in M15's build: PASS, 30 passed, 28 minutes
     - +78.2
     - 0
     - +0.8
     - 3
     - 0
     - 1,313.1
     - `release.rst`_

.. _top_signoff.rst: top_signoff.rst
.. _lane_signoff.rst: lane_signoff.rst
.. _hash_width.rst: hash_width.rst
.. _first_placement.rst: first_placement.rst
.. _bench_b1.rst: bench_b1.rst
.. _bist_gl.rst: bist_gl.rst
.. _handoff.rst: handoff.rst
.. _top_buffers.rst: top_buffers.rst
.. _rtl_freeze.rst: rtl_freeze.rst
.. _flat_timing.rst: flat_timing.rst
.. _bench_b3.rst: bench_b3.rst
.. _outline.rst: outline.rst
.. _ir_drop.rst: ir_drop.rst
.. _closure.rst: closure.rst
.. _release.rst: release.rst
.. _band.rst: band.rst
.. _eco_readiness.rst: eco_readiness.rst
.. _bench_b4.rst: bench_b4.rst
.. _bench_b5.rst: bench_b5.rst
.. _bench_b6.rst: bench_b6.rst
.. _bench_b7.rst: bench_b7.rst
.. _bench_b8.rst: bench_b8.rst
.. _power.rst: power.rst
