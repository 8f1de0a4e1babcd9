Spare cells and revision cells (runs L9 and T7 to T10)
======================================================

Release 1.1 adds spare cells to both levels and the identity register's revision cells to the top (specification, Spare cells and revision). The layout flows insert the spare groups after the first global placement, beside the modules that they serve, and ``flow/spare_cells.tcl`` checks them at every stage from placement to the final layout. Runs L9 and T10 are the layouts of both levels with them, each from the scripts of its own commit and at 8 threads, the flow's default.

Spare cells
-----------

Every group holds the 15 cells of the specification, and every stage's check found them all, with their masters, inside the logic area, their gates and tie cells dont_touch, every tied input on its group's tie net and every flop clocked by its own clock and on a chain. The counts below are those of the final stage (``build/LEVEL/final_spares.txt``).

.. list-table::
   :header-rows: 1

   * - Master
     - Lane
     - Top
   * - ``INVx2_ASAP7_75t_L``
     - 80
     - 50
   * - ``NAND2x1_ASAP7_75t_L``
     - 48
     - 30
   * - ``NOR2x1_ASAP7_75t_L``
     - 32
     - 20
   * - ``AO21x1_ASAP7_75t_L``
     - 16
     - 10
   * - ``AO22x1_ASAP7_75t_L``
     - 16
     - 10
   * - ``BUFx2_ASAP7_75t_L``
     - 16
     - 10
   * - ``SDFHx1_ASAP7_75t_L``
     - 16
     - 10
   * - ``TIELOx1_ASAP7_75t_L``
     - 16
     - 10
   * - Total
     - 240 (16 groups)
     - 150 (10 groups)

The strip holds 1,110 spare cells. Each group was put at the centre of a slice of its module's placed cells, held in the logic area, and then legalized:

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Groups at (x, y in um, before legalization)
   * - lane
     - ``u_resolve``
     - (195.91, 10.26), (195.91, 20.52), (195.91, 32.67), (195.91, 38.88)
   * - lane
     - ``u_queue``
     - (192.24, 12.96), (194.83, 18.36), (195.91, 24.30), (195.91, 38.88)
   * - lane
     - ``u_station``
     - (179.77, 3.51), (191.00, 3.24)
   * - lane
     - ``u_regs``
     - (168.75, 9.45), (192.40, 10.26)
   * - lane
     - ``u_bist``
     - (169.88, 3.24), (190.46, 35.91), (191.70, 43.47), (192.24, 45.90)
   * - top
     - ``u_arbiter``
     - (216.59, 55.08), (221.13, 56.16), (226.37, 55.62), (235.66, 54.54)
   * - top
     - ``u_counters``
     - (193.97, 55.62), (253.15, 55.89), (308.83, 55.08)
   * - top
     - ``u_ring_root``
     - (2.00, 56.16), (3.67, 55.62), (78.79, 56.16)

The resolve loop's and the descriptor queue's slices lie mostly in the FIFO's clearance at the lane's east end, so their groups stand against the east edge of the logic area (x 195.91). The lane's spare flops sit on chains 5 (2), 7 (12) and 9 (2, ``ring_clk``), whose lengths are 309, 309 and 104. The top's sit on chains 42 (1), 43 (4), 44 (1), 46 (1) and 47 (3, ``ring_clk``), of 222, 223, 222, 223 and 193. Every chain stays under 400.

The stage check was seen to fail on a layout with one spare removed, one with a gate's dont_touch cleared, one with a tied input moved to another net, one with a group moved out of the logic area and one with a spare flop resized; the untouched layout passed. It also stopped two trial runs in which timing repair resized a spare flop to ``SDFHx2`` (K20 in the band record, and a top trial at a placement density of 0.57). The flop is left free for the clock tree builder, so repair may size it, and the flow then stops rather than carry a group that differs from the specification. From release 1.2 the flow marks every spare flop dont_touch right after the first repair of slew and fanout, lifts the flag only around the clock tree builder, which stops on a dont_touch flop, and the stage check holds the flops to it as well as the gates; on the release 1.2 lane's placement with the flag cleared on ``spare_g05_sdfh_1`` it stops with "spare_g05_sdfh_1 is not dont_touch". On K20's placement (the counted shares and routability-driven global placement, seed 2) the global placement stage now passes the spare check with all 240 cells whole, where it had stopped on ``spare_g05_sdfh_1`` resized to ``SDFHx2``. The flag comes after the first repair because with it set earlier the input buffering of ``scan_en`` refused the port (its fanout reaches the spare flops' SE pins). The spare cells are also fixed once detailed placement has legalized them: in run K37 (runs/band.rst) the clock tree stage's legalization moved a whole group of the lane out of its logic area, and the check stopped the flow.

The equivalence of the lane's placed netlist to the RTL (``make lane-equiv``) passes with the spare cells in the netlist: the checker leaves them out as logic that reaches no output.

Revision cells
--------------

The top's 16 revision tie cells keep the eight pairs of the synthesized netlist. Right after global placement the flow stacks the pairs one a row, high cell then low cell, beside the 32 ``rsp_rdata`` registers of the ring root, and fixes them. In T10 the stack stands at x 2.484 um from y 53.19 um. The stage check finds all 16 cells at every stage, each pair fixed and abutting in one row, with the masters of the RTL. In the final netlist bit 0 is driven by its high cell and bits 1 to 7 by their low cells, as ``REVISION`` = 0x01 asks.

Top routes with the new netlist
-------------------------------

The top's synthesis with the identity register came out at 6,815 cells against 6,658 (runs/rtl_freeze.rst), and with the spare cells the top's first global route overflowed.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route
   * - T7
     - seed 1, placement routability-driven
     - 5 gcell edges short by one track at x 251.37 to 251.94 um, y 52.4 to 60.4 um; the router stops (GRT-0116)
   * - T8
     - T7 at a placement density of 0.57
     - not reached: the clock tree stage's repair resized spare flop ``spare_g10_sdfh_1``
   * - T9
     - T7 with 300 congestion passes in place of 100
     - the same 5 edges short
   * - T10
     - seed 2
     - no overflow, setup +22.3 ps before the route's repair

The short edges lie under the M7 VDD strap at x 251.1 um (pitch 10.8 um from 2.7 um), whose via stacks down to the rails cut the horizontal tracks of the spine in that column, as the grid's stacks do in the lane's band. Placement without the routability option gave the same placement and the same overflow, so the option changed nothing at seed 1. The flow makes the top with seed 2. The spine has no routing margin either, which the README lists.

Sign-off
--------

Lane, run L9 (commit 8f6fecc, ``signoff run signoff/chk_lane.toml --record``):

.. code-block:: none

   PASS  ir           2 of 2 items passed, 1086 s
   PASS  mutants      2 of 2 items passed, 1155 s
   SIGNOFF PASS chk_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (L8)
     - L9
   * - Setup at SS, func
     - +10.7 ps
     - +18.0 ps
   * - Hold at FF
     - +9.5 ps
     - +9.5 ps
   * - IR drop, VDD and VSS
     - 0.44%, 0.38%
     - 0.44%, 0.44% (3.10 mV at the FIFO macro)
   * - Power (estimate)
     - 48.1 mW
     - 47.5 mW
   * - Placed cells
     - 16,168
     - 16,192, 240 of them spare
   * - Wire length
     - 235,200 um
     - 226,157 um

Top with its four lanes, run T10 (commit 9a7b53a, ``signoff run signoff/chk_top.toml --record``):

.. code-block:: none

   PASS  ir           2 of 2 items passed, 501 s
   PASS  drc          3 of 3 items passed, 754 s
   PASS  mutants      2 of 2 items passed, 869 s
   SIGNOFF PASS chk_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (T6)
     - T10
   * - Setup at SS, func
     - +22.1 ps
     - +55.6 ps
   * - Hold at FF
     - +9.5 ps
     - +9.7 ps
   * - IR drop, VDD and VSS
     - 1.26%, 1.18%
     - 1.24%, 1.16%
   * - Strip power (estimate)
     - 197.3 mW
     - 195.0 mW
   * - Cells at synthesis, placed
     - 6,654, 8,542
     - 6,811, 8,838 (150 spare and 16 revision cells among them)
   * - Wire length
     - \-
     - 149,490 um

Both runs wrote their figures to runs/signoff.csv.

Not run: a metal-only change with the spares, which release 1.1 prepares but does not make.
