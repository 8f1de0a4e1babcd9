Hand-off views and scan reports (run H1)
========================================

Run H1 made ``make handoff`` on copies of the routed lane and top of run M1 (commit 422621f), with the scripts at commit b35fd9c and changes not yet committed. The layouts were kept as they were, so that only the views, the read-back and the scan reports were made anew:

.. code-block:: none

   make BUILD=build/h_handoff THREADS=4 HANDOFF_RUN=H1 -o build/h_handoff/lane/final.def \
       -o build/h_handoff/lane/final.gds -o build/h_handoff/top/final.def -o build/h_handoff/top/final.gds handoff

It took 1 minute 55 seconds on 4 threads. The three lane views and the strip's abstract and three views took about 18 seconds (each session under 3 s and 370 MB), the two scan reports 4, and the rest went to the read-back, most of it to linking the strip's netlist (77,541 instances) and reading its constraints (48 s, 830 MB).

.. code-block:: none

   views: no output port is reached from the 9 memories
   views: 832 delay tables without derates, 428 of 428 check tables derated
   views: build/h_handoff/top/strip/chk_top.lef, 556 pins, obstructions on the routing layers in use
   views: 1256 delay tables without derates, 1594 of 1594 check tables derated
   read-back: chk_top.v linked, 4 lanes (u_lane0, u_lane1, u_lane2, u_lane3) on chk_lane.lef and its views, 554 ports as in chk_top.lef
   read-back: build/h_handoff/handoff/chk_top.gds, top cell chk_top, 190 cells, 4 x chk_lane with the lane's 318540 instances and 231998 shapes
   handoff: 27 views of run H1 at commit b35fd9c31c2bb6535eb038a1a32acc2e0a9a27dd+dirty in build/h_handoff/handoff/manifest.csv

Derates in the lane's views
---------------------------

The lane's views were thought to carry the lane's 5% and 10% derates, which the top would then apply a second time. They come from constraints/chk_lane_func.sdc, which the layout constraints source. The SS view was written twice from the routed lane of run M1, once with these derates and once without, and both were read at the top in the timer with the top's functional constraints, with and without the top's own derates.

.. list-table::
   :header-rows: 1

   * - Item, SS
     - Lane view with the lane's derates (as at M1)
     - Lane view without them
   * - ``clk`` to ``desc_tvalid``, late rise, first table entry
     - 261.54 ps
     - 261.54 ps
   * - ``in_tvalid`` setup to ``clk``, rise, first table entry
     - -60.61 ps
     - -71.69 ps
   * - That arc at the top, ``u_ingress0.lane_tvalid`` to ``u_lane0/in_tvalid``
     - setup time -56.48 ps, slack +578.47 ps
     - setup time -68.65 ps, slack +590.63 ps
   * - Hold at ``u_lane0/in_tvalid``
     - hold time 124.46 ps, slack +145.29 ps
     - hold time 111.94 ps, slack +157.80 ps

The layout tool writes every delay arc without derates and every check with them. At the top the timer derates the lane's ``clk`` to ``desc_tvalid`` arc from 273.19 ps to 286.84 ps (x 1.050), and leaves the setup time of ``in_tvalid`` at -56.48 ps with or without the top's derates, because ``set_timing_derate`` without ``-cell_check`` derates no check. The views of run M1 were therefore derated exactly once on every arc. Writing them without derates would have taken the lane's own derate off its input paths and made the top 12.2 ps optimistic in setup and 12.5 ps in hold at the lane's inputs.

The views are left as they were, and the three written by run H1 are byte for byte those of run M1. Each view session now writes its view a second time without derates and stops if a delay table differs or no check table does, and the lane's session also stops if a memory reaches an output port, since the top would derate that part by 5% instead of 10%. The strip's views are made and checked the same way.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - ``chk_lane_SS.lib`` in the hand-off folder emptied, then ``make handoff``
     - ``ERROR: read-back: build/h_handoff/handoff/chk_lane_SS.lib is empty``, make stops at ``readback/views.ok``
   * - The same file cut to its first 1,000 lines
     - ``[ERROR STA-0164] ... chk_lane_SS.lib line 1001, syntax error``, make stops
   * - The manifest with the empty file
     - ``ERROR: handoff: chk_lane_SS.lib is empty``, exit 1
   * - An empty file as the lane's GDS, and the lane's GDS given as the top's
     - ``... empty.gds is missing or empty`` and ``... has the top cell chk_lane, not chk_top``, exit 1
   * - The view check with a copy of the lane's SS view in which one ``desc_tvalid`` delay entry was raised by 5%, and with the view given as its own underated copy
     - ``1 delay tables carry this level's derates ... {desc_tvalid rising_edge cell_rise}`` and ``no check table carries this level's derates``
   * - The lane's final DEF with the ``SI`` pin of ``u_queue.out_data[2]`` taken off its net
     - ``chain 7 ends at 0 loads`` and ``17 flops are on no chain and in no group``, exit 1

After the bad files were removed, ``make handoff`` copied them again and passed.

Not checked
-----------

``make handoff`` was not run from a clean checkout, since the lane's outline, the top's grid and the RTL were changing at the time. ``make -n`` from an empty build folder lists every stage of both levels, from the lane's synthesis to the strip's views, ahead of the hand-off.

The timing views are made from the flow's extraction, and sign-off makes its own, with 5.3% less capacitance on the lane of run M1. The layout tool leaves exceptions with ``-through`` or ``-to`` out of every view, such as the 889 ps bound between ``clk`` and ``ring_clk``, so crossing paths may be timed tighter than the constraints ask. The constraints need the sign-off helper that they source. The scan report does not pass through latches, so a chain through a lockup latch would show as broken. No sign-off run was made on the views of run H1, because they equal those of run M1.
