First placement of the lane and the top
=======================================

Lane
----

The first lane runs (D1, D2) placed the synthesised netlist on the planned outline with the gear macros in back-to-back pairs along the outer edge.

D1 missed by 224 ps after global placement. The worst paths ran through the carry-save prefix chain, where synthesis had mapped the 3:2 rows onto ``FAx1`` cells. At SS that cell is slower than an XOR3 and a majority cell, as the plan warned. ``FAx1`` is now barred in synthesis and in the layout's repairs.

D2 missed by 101 ps. The worst path ran from the hash state register ``h_0``, each bit of which feeds all eight hash adders along the macro row. Stage 3 had only ``repair_design``; adding ``repair_timing -setup`` after global placement buffered and sized that fan-out.

P1, at commit b94b78a, met with slack to spare:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slack (ps)
     - WNS / TNS (ps)
     - Hold (ps)
     - Cells
   * - global placement
     - +39.5
     - 0 / 0
     - -10.4
     - 14,309
   * - detailed placement
     - +38.7
     - 0 / 0
     - -10.2
     - 14,309

The outline was set from the synthesised area rather than the plan's estimate: 205.2 x 52.11 um (3,800 sites by 193 rows) instead of about 230 x 51.5 um. The floorplan check reads::

    PASS utilization: 52.9% (2156 um2 of cells in 4078 um2 of rows), target 53.0% at the start
    PASS macro_row: four MY-R0 pairs, macro 1 at the west end, FIFO at the inner end
    PASS pins: 213 signal ports on the spine edge within 60.0 um of the inner end
    PASS scan_chains: 10 chains of {307 307 307 307 307 307 307 307 307 102} flops, 2865 scan flops
    INFO utilization after placement: 57.0% (2323 um2 of cells in 4078 um2 of rows)

4.5% of the placed cells are SLVT.

Top
---

The top was placed with the lane's abstract and its slow-corner Liberty view, made from the placed lane. The strip comes to 420.6 x 119.3 um, not the plan's 471 x 118, because the lane is narrower. The channels between the lanes of a pair are 10.15 um and the spine 15.12 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slack (ps)
     - WNS / TNS (ps)
     - Hold (ps)
     - Cells
   * - global placement
     - +53.7
     - 0 / 0
     - -11.5
     - 10,168
   * - detailed placement
     - +53.1
     - 0 / 0
     - -11.4
     - 10,168

The worst paths run inside the per-stream byte counters (``bytes[96]`` to ``bytes[143]``), then from ``s0_axis_tlast`` to ``s0_axis_tready`` through the file-end throttle at +68.8 ps. Paths into and out of the lanes have 250 ps or more to spare. 6.7% of the top's cells are SLVT. The strip check passed all five items (lane orientation, channels, pin edges, layers, chains).

Not run
-------

No clock tree, routing or extraction at this point: hold is unrepaired, and the lane's Liberty view is of an unclocked lane, so its clock pin carries 1.52 pF and the top's lane paths are estimates. A trial global route of the top left 22 overflowing edges near ``u_lane1``'s port corner, where the mirrored lane's M3 pins fall half a track off the top's grid; the lane's ports are being moved to M5 only.
