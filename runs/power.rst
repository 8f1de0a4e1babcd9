Power of the strip at the sustained workload (runs P1 to P5)
============================================================

The strip holds four copies of the lane (``u_lane0`` to ``u_lane3``) under the top. Each lane has eight gear memories (``fakeram_256x64``) and one descriptor FIFO memory (``fakeregfile_128x64``), and clk runs at 889 ps with ring_clk at 10 ns. Sign-off's power check gives 195.7 mW for the strip at the sustained workload in release 1.5 (run T60), and that figure is split here by component. The memory figures rest on the kit's typical-only memory views, with nothing added to them, so every memory figure below is an estimate.

Release 1.6 gates the FIFO memory's clocks and 371 flops of each lane and 645 of the top (specification, Clocks), and the strip draws 168.95 mW at the workload (run P4 on the sign-off runs T66 and L20), 26.8 mW below release 1.5 and 1.05 mW under the target of 170 mW. Sign-off's own figure is 174.95 mW, because the lane's configuration adds the specification's 1.5 mW to each FIFO memory, and the split below gives both. The earlier sections describe release 1.5's baseline.

Release 1.7 changes only the register ring, and run P5 split its sign-off runs T71 and L21 the same way: the strip draws 167.36 mW without the FIFO memories' addition and 173.36 mW with it, both equal to sign-off's within 0.001%. A lane draws 41.06 mW (41.43 mW in release 1.6) and the top's own cells 3.10 mW (3.23 mW). The lane's combinational cells take 6.74 mW and its sequential cells 3.84 mW, and no FIFO clock edge was counted in the window. The clock network with every clock pin takes 117.5 mW.

Release 1.6 against release 1.5
-------------------------------

Run P4 split T66 and L20 exactly as P2 split T60 and L18, with ``make power-split``, which now reads the lane configuration's ``power.macro_mw`` and compares its sum with sign-off's figure after adding it. Both sums lie within 0.001% of sign-off's.

.. list-table:: Strip power at TT by component, runs P2 and P4 (mW, estimates)
   :header-rows: 1

   * - Component
     - Release 1.5 (P2)
     - Release 1.6 (P4)
     - Change
   * - Gear memories, clock pins
     - 96.828
     - 96.828
     - 0
   * - Gear memories, switching and leakage
     - 5.340
     - 6.350
     - +1.010
   * - FIFO memories, clock pins
     - 24.207
     - 0.000
     - -24.207
   * - FIFO memories, leakage
     - 0.516
     - 0.516
     - 0
   * - Clock tree buffers
     - 7.851
     - 6.925
     - -0.926
   * - Clock gates
     - 0.002
     - 0.026
     - +0.024
   * - Register clock pins
     - 16.878
     - 13.667
     - -3.211
   * - Sequential cells, without their clock pins
     - 14.824
     - 15.913
     - +1.089
   * - Combinational cells
     - 29.297
     - 28.725
     - -0.572
   * - Strip
     - 195.742
     - 168.948
     - -26.794
   * - Strip with the FIFO memories' addition (4 x 1.5 mW)
     - \-
     - 174.948
     -

The bench counted no edge on either clock pin of any FIFO memory in the window (16,384 cycles, every lane), where release 1.5 counted 16,384 on each, and the gear memories' counts are unchanged. A lane draws 41.43 mW, 42.93 mW with the addition (47.83 mW in release 1.5), and the top's own cells 3.23 mW (4.43 mW). The clock network with every clock pin takes 117.4 mW, 69% of the strip (145.8 mW, 74%).

The gated registers' clock pins and the smaller trees saved 4.1 mW, about what the baseline's estimate of 5.1 mW for every quiet register promised for the groups that were gated. The gear memories' output switching and the sequential cells' data pins rose by 2.1 mW together. The lane's wire is 12% longer than release 1.5's on every placement of the gated netlist (run record of release 1.6), and these components carry it. The gates' own power is 0.026 mW.

How the split measures
----------------------

Run P2 split release 1.5's sign-off runs T60 (top) and L18 (lane), and run P1 before it release 1.4's T55 and L16. The split measures exactly as sign-off's power check does:

- corner TT, with the kit's RVT, LVT and SLVT views of that corner and the memories' views as the sign-off run used them (``power/macro*.lib`` of each run),
- each run's ``layout/final.odb`` and ``parasitics/TT.spef``, with the port loads and drives of ``power/ports.sdc``,
- activity from sign-off's own activity run, the bench run ``test=workload +ring_period_ns=10`` without cell delays, counted from the bench's workload start to its end (307,708 to 322,273 ns, 16,384 clk cycles),
- every pin annotated (60,783 in the lane and 33,660 in the top in P2, none left to propagation).

The lane's activity is counted in the copy ``u_lane0``, and the top counts each of its four lanes with that copy's figure, so every per-lane figure below is ``u_lane0``'s. The clock pins' share of the internal power is found by measuring each register and memory a second time with the transition density of its clock pins halved. An input pin's internal power is linear in its own density, and an output's internal power only weighs its related pins against each other, so it does not change.

Run P2 read the sign-off folders of the release build with ``make power-split``, which reads ``build/signoff/chk_top`` and ``build/signoff/chk_lane`` unless ``TOP_SIGNOFF`` and ``LANE_SIGNOFF`` name others. P1 named release 1.4's folders, ``build/signoff/chk_top_1_4`` and ``build/signoff/chk_lane_1_4``.

The target builds the bench from the release's RTL and testbench (for run P1, release 1.4's sources as its commit patched them) with ``checks/power_macro_count.sv`` bound into the memory models, and then runs ``checks/power_split.py``. That script runs the bench over sign-off's window and ``checks/power_split.tcl`` on both levels side by side, and it fails when an input is missing, a line of its inputs cannot be read, a pin has no activity of its own, the bench gives another workload window, or the sum lies more than 2% from sign-off's figure. Each run took about one minute after the bench's build. A later release is measured the same way with ``make power-split`` on its own sign-off runs.

The split
---------

.. list-table:: Power at TT, run P2 (mW)
   :header-rows: 1

   * - Component
     - A lane (``u_lane0``)
     - Four lanes
     - Top's own cells
     - Strip
   * - Gear memories, clock pins
     - 24.207
     - 96.828
     - 0
     - 96.828
   * - Gear memories, other pins' internal power
     - 0
     - 0
     - 0
     - 0
   * - Gear memories, switching on their outputs
     - 0.304
     - 1.215
     - 0
     - 1.215
   * - Gear memories, leakage
     - 1.031
     - 4.125
     - 0
     - 4.125
   * - FIFO memory, clock pins
     - 6.052
     - 24.207
     - 0
     - 24.207
   * - FIFO memory, other pins, switching
     - 0
     - 0
     - 0
     - 0
   * - FIFO memory, leakage
     - 0.129
     - 0.516
     - 0
     - 0.516
   * - Clock tree buffers
     - 1.738
     - 6.952
     - 0.899
     - 7.851
   * - Clock gates
     - 0.0004
     - 0.002
     - 0.000
     - 0.002
   * - Register clock pins
     - 3.698
     - 14.791
     - 2.087
     - 16.878
   * - Sequential cells, without their clock pins
     - 3.564
     - 14.255
     - 0.569
     - 14.824
   * - Combinational cells
     - 7.106
     - 28.426
     - 0.872
     - 29.297
   * - Total
     - 47.829
     - 191.315
     - 4.427
     - 195.742
   * - Sign-off (L18, T60)
     - 47.83
     -
     -
     - 195.74

The sum is within 0.001% of sign-off's figure at both levels. The clock network with every clock pin (tree buffers, clock gates, register and memory clock pins) takes 145.8 mW, 74% of the strip, and the memories' clock pins alone take 121.0 mW. Run P3 split the release's own layouts the same way, M12's sign-off folders, whose top differs from T60's by the repair that the lanes' derate brought: 195.779 mW for the strip, equal to that sign-off's figure, with 145.7 mW in the clock network and the same memory figures. Run P1 on release 1.4 gave 198.926 mW for the strip and 48.616 mW a lane, also within 0.001% of sign-off's, with 146.1 mW in the clock network; release 1.5's new layouts take 3.2 mW less, 1.9 mW of it in the lanes' combinational cells. The memories' other input pins carry no internal power in the timer, and their write-data and address nets are counted with the cells that drive them.

.. list-table:: Leakage by threshold class, run P2 (mW)
   :header-rows: 1

   * - Class
     - A lane
     - Top's own cells
     - Strip
   * - LVT
     - 0.019
     - 0.012
     - 0.087
   * - SLVT
     - 0.025
     - 0.004
     - 0.102
   * - RVT
     - 0
     - 0
     - 0
   * - Memories
     - 1.160
     - 0
     - 4.640

Memory activity
---------------

The bench counted every clock edge of each memory in the window, and the edges at which it was enabled, written and read. Every lane gave the same counts. Sign-off's activity of ``u_lane0`` gives the same shares from the pins' densities and duty cycles.

.. list-table:: Memory activity over 16,384 cycles, every lane (runs P1 and P2)
   :header-rows: 1

   * - Memory
     - Clock pin edges
     - Enabled
     - Written
     - Read
     - Power a macro (``u_lane0``)
   * - ``u_gear_1`` to ``u_gear_8``
     - clk 16,384 (100%)
     - 16,382 (99.99%)
     - 0
     - 16,382 (99.99%)
     - 3.170 to 3.226 mW (P2)
   * - ``u_fifo``
     - wclk and rclk 16,384 each (100%)
     - no enable of its own
     - 0 (wen_in low)
     - 0 (ren_in low)
     - 6.181 mW

The gear tables are written before the window (at 307,690 ns) and read in every cycle at full rate. The FIFO memory is written only when the descriptor output waits, and in this workload it never does, so the memory's clocks run in every cycle for no access.

Memories against the specification
----------------------------------

.. list-table:: Power a macro, runs P1 and P2 (mW, estimates from the typical-only views)
   :header-rows: 1

   * - Memory
     - View, whole macro
     - View, clock pins
     - Specification at full rate
   * - Gear (``fakeram_256x64``)
     - 3.19
     - 3.03
     - 2.0
   * - FIFO (``fakeregfile_128x64``)
     - 6.18
     - 6.05
     - 1.5

Both views charge 1.345 pJ on every edge of a clock pin, whether or not the memory is enabled, and the FIFO memory has two clock pins on the same clock. The gear figure at full rate is 1.6 times the specification's, and the FIFO figure, with no access at all, is 4.1 times it.

Candidates for recovery
-----------------------

Each figure below is an estimate from the split, for the whole strip.

.. list-table:: Ranked by the estimate, run P2
   :header-rows: 1

   * - Rank
     - Estimate
     - Candidate
   * - 1
     - 24.2 mW
     - Gate the FIFO memory's wclk and rclk with its enables. Its clock pins run in every cycle, and it is neither written nor read in the window.
   * - 2
     - 5.1 mW
     - Gate the clocks of the registers that change in fewer than 10% of the cycles (765 a lane and 1,221 in the top), in groups. Each is clocked in every cycle. The new clock gates' own power is not counted.
   * - 3
     - 0.10 mW
     - Move SLVT cells to LVT where the paths have slack. This is the whole SLVT leakage, and the paths' slack was not checked.
   * - 4
     - 0.02 mW
     - Hold the memories' write-data pins while no write is made. They follow the beats, and only the switching of their own drivers is counted.
   * - 5
     - 0.01 mW
     - Gate the gear memories' clocks with ce_in. It is high in 99.99% of the cycles, so there is next to nothing to gain.

What was not checked
--------------------

Glitch power is left out, as in sign-off, because the activity comes from a run without cell delays. Only ``u_lane0``'s activity enters the timer, and the other three copies are taken to draw the same power, as sign-off takes them. The bench showed the same memory counts in all four. The candidates' estimates do not include any logic that a change would add, and no candidate was tried on a layout.
