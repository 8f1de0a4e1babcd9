Release 1.0 (runs M2, H2, V1 and V2)
====================================

Release 1.0 is commit ece2d2a. Later commits change only documents and run records.

Run M2 ran ``make THREADS=8 signoff`` once on a clean checkout of that commit, with an empty build folder, in 54 minutes. It rebuilt both levels from the RTL to GDS, ran both sign-offs, the flat timing across both levels and the project's own checks:

.. code-block:: none

   SIGNOFF PASS chk_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chk_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat: 126 passed, 0 failed
   scan_shift: 366 passed, 0 failed
   reset_xcheck: 11 passed, 0 failed
   slvt_share: 3 passed, 0 failed
   bist_gl: 37 passed, 0 failed
   own-checks: 4 passed, 0 failed
   signoff: 6 passed, 0 failed

Both sign-offs passed their ``record`` check, so the layouts came out with the figures of runs L8 and T6 (runs/signoff.csv); the lane's final DEF was identical to that of run L8. Run H2 then ran ``make handoff`` on the same build, in 2 minutes 17 seconds:

.. code-block:: none

   scan report: 10 chains, 2866 flops, 0 on no chain, 0 failures, in build/handoff/chk_lane_scan.txt
   scan report: 48 chains, 1739 flops, 0 on no chain, 0 failures, in build/handoff/chk_top_scan.txt
   read-back: build/handoff/chk_top.gds, top cell chk_top, 196 cells, 4 x chk_lane with the lane's 310827 instances and 241320 shapes
   handoff: 27 views of run H2 at commit ece2d2a5490c8d9e5940fdd7b7a33815db820388 in build/handoff/manifest.csv

Runs V1 and V2 ran ``signoff run --release`` on each level of that build:

.. code-block:: none

   V1: SIGNOFF PASS chk_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   V2: SIGNOFF PASS chk_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures of release 1.0
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top with four lanes
   * - Setup at SS, worst mode
     - +10.7 ps
     - +22.1 ps (flat across both levels: +22.1 ps; inside each lane copy +27.4 ps)
   * - Hold at FF, worst mode
     - +9.5 ps
     - +9.5 ps (flat: +9.5 ps)
   * - Static drop, VDD and VSS
     - 0.44%, 0.38% of 0.5%
     - 1.26%, 1.18% of 2.0%
   * - Power at the sustained workload (estimate)
     - 48.1 mW
     - 197.3 mW
   * - Cells at synthesis, placed
     - 12,861, 16,168
     - 6,654, 8,542; 73,214 placed in the strip
   * - Outline
     - 214.272 x 49.95 um, 10,703 um2
     - 440.424 x 112.32 um, 49,468 um2, width over height 3.921
   * - SLVT share
     - 20.0%
     - 11.1%; strip 19.0%

What was not run: the kit's whole DRC deck on either GDS (sign-off samples windows), hold at SS, setup at FF and the TT corner in the flat run (each level's sign-off covers them), and any timing with the memories' slow or fast views, which the kit does not have.
