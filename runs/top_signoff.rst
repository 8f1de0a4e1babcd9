Top to GDS and its sign-off runs
================================

The top was taken from detailed placement through the clock tree, routing and the GDS merge with the routed lane (stages 5 to 8 of the top flow), and signed off whole four times (runs T1 to T4, about 15 minutes each with 6 to 8 cores).

Flow figures, setup at SS and hold at FF as the flow times them:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - SLVT
     - Setup (ps)
     - Hold (ps)
     - Overflow
   * - detailed placement
     - 10,296
     - 4.8%
     - +57.1
     - +7.6
     -
   * - clock tree
     - 10,248
     - 7.8%
     - +32.1
     - +10.0
     -
   * - global route
     - 12,844
     - 15.9%
     - +28.3
     - +10.0
     - 0
   * - detailed route
     - 13,093
     - 15.6%
     - +26.5
     - +12.2
     - 0, and 0 router violations

The ``clk`` tree reaches the four lane clock pins at 97.9 to 99.3 ps and the top's registers at 303 to 314 ps, which matches the lanes' own insertion delay of about 190 ps in their views. Without a skew bound the tree builder took ``ring_clk`` from the west port to the middle and back, putting the top's ring registers at 383 ps; a bound of 30 ps cured it. The north and south ports moved to every third track after the routed lane left one gcell edge overflowing over ``u_lane0``'s north edge.

.. list-table::
   :header-rows: 1

   * - Run
     - Failing checks
     - Cause and fix
   * - T1
     - gatesim, crossings, power, ir, slack, electrical, levels, record
     - 50 ports without a buffer (``buffer_ports`` added in stage 3); hold in shift from ``ring_rst_n`` into its synchroniser missed by 2.4 to 4.3 ps, because the layout's constraints dropped reset hold, which is right in func and wrong in shift (reset hold is now timed); 9,713 crossings unlisted (listed); the memory models' fault hook and the workload's ring clock, fixed elsewhere.
   * - T2
     - crossings, power, ir, levels, record
     - One crossing, into ``u_regs.core_error``, still unlisted.
   * - T3
     - levels, record
     - The lane's own run had not passed yet. Its drop of 0.47% counted no power in the lanes.
   * - T4
     - ir
     - At commit 545cf00 with the lane's passing run L6: setup +47.2 ps, hold +12.2 ps, clock latency 292 ps, skew 11.3 ps, slew 32.8 ps, power 266 mW of which the lanes draw 261 mW. The drop is 6.59% on VDD and 6.26% on VSS against the top's 1.8%. The verdict lines are in excerpts/chk_top_T4.txt.

The drop in T4 reaches 3.4% already at the spine's own rails and 6.6% inside the lanes, with one feed point on the M9 strap at each bump. The grid was sized in T3, whose lanes drew no power, and the strip draws 266 mW in 0.05 mm2, about 5 W/mm2. The M7 to M9 straps and their vias down to the lanes' M6 pins, and the feed of each bump over its pad rather than at one point, are the next work; the item stands in signoff/pending.

Flat timing across both levels (``make top-flat-timing``, both final netlists, each lane copy's parasitics by ``-path``) on runs T4 and L6 passed in every mode: setup +47.2 ps in func and bist and +838 ps in shift at SS, hold +10.8 ps (func, shift) and +10.9 ps (bist) at FF. The script was seen failing on run T1 (setup -8.7 ps from ``rst_n`` into ``u_lane0/desc_ready_q``, shift hold -4.7 ps) and on a missing folder.

Run M1 repeated the whole sequence with ``make signoff`` from a clean checkout of commit 422621f in 36 minutes with 8 cores: both levels to GDS, chk_lane SIGNOFF PASS (28 checks, its figures within 2% of runs/signoff.csv), chk_top SIGNOFF OPEN (29 checks pass, ir open as listed), flat timing 6 of 6, and the scan shift (366), four-state reset (11) and SLVT (3) checks all passing. The step lines are in excerpts/make_signoff_M1.txt.
