First synthesis and the hash width
==================================

The lane was synthesised at the slow corner with ``HASH_WIDTH`` at 64, the top of its range, with registers kept as written (run S1, the RTL of commit c67a0a6 one edit before it was committed).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Standard-cell area (um2)
     - SLVT share
   * - ``chk_lane``
     - 12,574
     - 2,865
     - about 1,950
     - 5.2%
   * - ``chk_top``, lanes as black boxes
     - 7,065
     - 1,739
     - 979
     -

The lane comes to half of the 25,000 cells planned. The width moves the hash registers, the prefix chain and the adders, which are most of the lane, so narrowing it can only move the count further from the plan. ``HASH_WIDTH`` therefore stays at 64, the width nearest to 25,000 cells. Throughput does not depend on it.

The plan counted about 9 cells a flop. The datapath maps onto fewer, wider cells (XOR3 and majority cells in the carry-save rows, AO and OA cells in the carry-select adders), which explains most of the gap. The lane's outline was shrunk to match, so that its utilization still starts at 53% (see first_placement.rst).

The first trial missed the clock by 50 ps in the resolve loop. The size comparisons are now made a cycle ahead, and the file offset keeps bits 39:3 only, since it is a multiple of 8 at every beat. Synthesis then estimated the lane to meet 889 ps, and an internal build at 700 ps also met.
