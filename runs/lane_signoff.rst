Lane to GDS and its first sign-off runs
=======================================

The lane was taken from detailed placement through the clock tree, global and detailed routing, fill and the GDS merge (stages 5 to 8 of the lane flow), and signed off whole six times (runs L1 to L6, each about 10 minutes with 8 cores).

Flow figures of the last run, setup at SS and hold at FF as the flow times them:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup (ps)
     - Hold (ps)
     - Other
   * - detailed placement
     - 14,460
     - +45.3 (ideal clocks)
     - +7.1
     - utilization 57.6% (52.9% at the floorplan)
   * - clock tree
     - 14,960
     - +15.1
     - +10.0
     - clk latency 178 to 190 ps, skew 11.7 ps, slew 45.9 ps at SS
   * - global route, before repair
     -
     - -86.4 (TNS -3,374)
     - +0.3
     -
   * - global route
     - 15,919
     - +15.6
     - +10.1
     - overflow 0
   * - detailed route, extracted
     - 16,102
     - +22.9
     - +10.2
     - 0 router violations, wire 226 mm, 207,720 vias, SLVT 19.5%

Sign-off runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Failing checks
     - Cause and fix
   * - L1
     - gatesim, crossings, power, ir, record
     - The memory models' fault hook did not match the netlist's flattened instance names, so the BIST fault runs failed at gate level; fixed in the models. No crossing was listed. The workload loads the gear tables with ring_clk at 1 ns, which the power check refuses.
   * - L2
     - as L1, and drc
     - One V0.M1.AUX.3 marker at (145.99, 47.11) from an M1 routing patch. Detailed routing now starts at M2; L3 to L5 and three more DRC draws (seeds 2 to 4) were clean.
   * - L3
     - gatesim, crossings, power, ir, record
     - The first model fix handled escapes but not the ``u_`` that sign-off's flattening adds; fixed again.
   * - L5
     - crossings, power, ir, record
     - Setup +18.6 ps at SS (+59.7 at TT), hold +11.9 ps at FF, clock slew 37.7 ps at TT (limit 60), skew 27 ps, latency 184 ps, port skew 10.8 ps, DRC clean. The crossings are now listed, the workload runs ring_clk at 10 ns for power, and the next run records its figures.

   * - L6
     - none: SIGNOFF PASS
     - At commit 07dbc7e, with ``--record`` (runs/signoff.csv). Setup +18.6 ps at SS, hold +11.9 ps at FF in every mode, clock slew 37.7 ps, static drop 0.25% (1.74 mV) with ideal supplies at the M6 pins, power 65.2 mW of which 49.1 mW is the macros' stated power. The verdict lines are in excerpts/chk_lane_L6.txt.

The DRC check reads 36 of the die's 126 windows in each run; a full run of the kit's deck had reached line 192 of 561 after 30 minutes and was stopped, so windows outside the four draws are unchecked.

The static drop was estimated by the flow before sign-off could judge it: with vectorless activity of 0.2 at TT (about 80 mW) fed at the M6 pins, the first grid (M5 and M6 straps every 5.4 um) dropped 3.46%, mostly in the via stacks up to M5 and the two-cut M5 to M6 vias. With M5 straps every 1.8 um and M6 straps every 2.7 um the estimate fell to 0.61% on each rail, just under the lane's 0.7%. This is an estimate from a typical corner and assumed activity. Sign-off's own figure in L6, from the workload's activity, is 0.25%; it rests on the memories' typical-only views and stated power, so it is an estimate too.
