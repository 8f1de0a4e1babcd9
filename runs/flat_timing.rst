Flat timing per lane copy (runs F1 to F3)
=========================================

Run F1 timed the strip flat on the sign-off outputs of run M1 (commit 422621f), with the scripts at commit 4927895 and changes not yet committed. The constraints of every mode are those of commit 422621f. It read:

- netlists: ``build/m1/signoff/chk_lane/layout/final.v`` and ``build/m1/signoff/chk_top/layout/final.v``,
- parasitics at SS and at FF: ``build/m1/signoff/chk_top/parasitics/{SS,FF}.spef``, then ``build/m1/signoff/chk_lane/parasitics/{SS,FF}.spef`` once under each of ``u_lane0`` to ``u_lane3``,
- constraints: constraints/chk_top_func.sdc, constraints/chk_top_bist.sdc and constraints/chk_top_shift.sdc,
- the kit's LVT and SLVT views of the corner and the memories' typical views.

.. code-block:: none

   make top-flat-timing TOP_SIGNOFF=build/m1/signoff/chk_top LANE_SIGNOFF=build/m1/signoff/chk_lane TOP=build/h_flat/f1_top

The six sessions took 58 to 67 s each on 4 threads, 6 minutes 16 seconds in all, and none used more than 1.4 GB. The run ended with ``flat: 126 passed, 0 failed``.

Where the lane's worst path went
--------------------------------

The lane's worst setup path at its own sign-off, +18.6 ps at SS in func and bist (runs L6 and M1), runs from the port ``in_tkeep[0]`` to ``in_keep_q[0]``. Its start is the 700 ps input budget, so it is a port budget, and in the strip the top's real path takes its place. That path starts at the ingress register ``u_ingressN.lane_tkeep[0]`` and reaches the lane's pin through one inverter about 135 ps after the mean clock arrival, where the budget allows 700 ps. The lane's internal paths are all timed in the strip, and its worst one comes out within 0.1 ps of the lane's own figure in every copy.

.. list-table::
   :header-rows: 1

   * - Path, func
     - Lane alone (run M1)
     - Strip (run F1)
   * - into ``in_keep_q[0]``, setup at SS
     - +18.6 ps from the port with 700 ps outside
     - +586.3, +591.6, +560.3 and +557.8 ps from ``u_ingressN.lane_tkeep[0]`` (``u_lane0`` to ``u_lane3``)
   * - into any ingress register of the lane, setup at SS
     - +18.6 ps
     - +514.8 ps, ``u_ingress3.lane_tdata[60]`` to ``u_lane3/in_data_q[60]``
   * - wholly inside the lane, setup at SS
     - +67.1 ps, ``u_prefix.g_sum[6].sum_q[8]`` to ``u_hash.g_hash[6].hash_q[51]``
     - +67.0 ps, the same path in each copy
   * - into the ring inputs, hold at FF
     - +11.9 ps from ``ring_in_valid`` with 0 ps outside
     - +65.7 ps from the top's ring station register ``u_station.out_data_q[0]``
   * - wholly inside the lane, hold at FF
     - +12.4 ps, ``u_queue.out_data[43]`` to the ``SI`` pin of ``u_hash.g_hash[5].hash_q[0]``
     - +12.4 ps in each copy

The first two rows in the strip come from a query in a session with the same inputs. In the rows of run F1 below, these paths are part of the lanes' figures through their pins.

Parasitics across the lane pins
-------------------------------

The flat script read each copy's parasitics before the top's. Every net that crosses a lane pin is split between the two extractions, and read in that order one part replaced the other instead of being joined to it at the pin. The annotation report said so in every session of runs T4 and M1, and nothing judged it:

.. code-block:: none

   Found 0 unannotated drivers.
   Found 832 partially unannotated drivers.

The 832 drivers are those of the nets that cross a lane pin, the clock nets among them. On each, the wire beyond the pin, on the side away from the driver, was left out. The lanes' clocks therefore arrived early, and the register that the top's constraints take as the mean clock arrival, from which its port budgets count, sat at 275.3 ps instead of 293.2 ps at SS (the top's own sign-off takes 292.3 ps). The boundary net from the top's ``_07402_`` into ``u_lane3/in_tkeep[3]``, for example, carries 6.8 fF read the old way and 12.4 fF read the new way, which is the top's 6.1 fF and the lane's 5.2 fF of wire and the pins.

The script now reads the top's parasitics first and the lanes' after them, and fails when any driver or load has none. Both counts are 0 in every session. Read the old way, the same run passes its slacks and fails on the parasitics alone.

.. list-table::
   :header-rows: 1

   * - Worst slack, func (ps)
     - Old order, setup at SS
     - Run F1, setup at SS
     - Old order, hold at FF
     - Run F1, hold at FF
   * - Strip
     - +47.2
     - +15.8
     - +10.8
     - +12.2
   * - ``u_lane0`` through its pins
     - +68.7
     - +34.7
     - +26.2
     - +46.8
   * - ``u_lane1`` through its pins
     - +81.0
     - +52.3
     - +32.8
     - +52.9
   * - ``u_lane2`` through its pins
     - +89.1
     - +56.9
     - +43.6
     - +58.2
   * - ``u_lane3`` through its pins
     - +49.8
     - +15.8
     - +27.3
     - +44.5
   * - Top's own registers
     - +47.2
     - +47.2
     - +10.8
     - +12.2

The old order reproduces the figures recorded for runs T4 and M1 (+47.2 ps setup, +10.8 and +10.9 ps hold). The strip's worst setup path, ``rst_n`` to ``u_lane3/desc_ready_q``, lost 34.0 ps: 17.9 ps because the input delay counts from the later mean clock arrival, and 16.1 ps in the buffer that drives the long net into ``u_lane3`` and the lane's input buffer behind it. Hold at the top's inputs gained for the same reason, so that the strip's worst hold is now the top's own register path at +12.2 ps, as at the top's sign-off.

Every copy, every mode
----------------------

Setup at SS and hold at FF. Through the pins means every path that crosses one of the copy's pins other than its clocks: from the top or a strip port into the copy, from the copy to the top or a strip port, and through it. Inside means paths that start and end in the copy without leaving it.

.. csv-table::
   :header: "Copy", "Mode", "Setup, through the pins (ps)", "Setup, inside (ps)", "Hold, through the pins (ps)", "Hold, inside (ps)"

   "``u_lane0``", "func", "+34.7", "+67.0", "+46.8", "+12.4"
   "``u_lane0``", "bist", "+33.2", "+67.0", "+46.8", "+12.4"
   "``u_lane0``", "shift", "+2,365.4", "+4,178.0", "+46.8", "+12.4"
   "``u_lane1``", "func", "+52.3", "+67.0", "+52.9", "+12.4"
   "``u_lane1``", "bist", "+53.8", "+67.0", "+52.9", "+12.4"
   "``u_lane1``", "shift", "+2,363.4", "+4,178.0", "+52.9", "+12.4"
   "``u_lane2``", "func", "+56.9", "+67.0", "+58.2", "+12.4"
   "``u_lane2``", "bist", "+55.4", "+67.0", "+58.2", "+12.4"
   "``u_lane2``", "shift", "+2,387.7", "+4,178.0", "+58.2", "+12.4"
   "``u_lane3``", "func", "+15.8", "+67.0", "+44.5", "+12.4"
   "``u_lane3``", "bist", "+14.3", "+67.0", "+44.5", "+12.4"
   "``u_lane3``", "shift", "+2,345.0", "+4,178.0", "+44.5", "+12.4"

In func and bist the worst path through the pins of ``u_lane0``, ``u_lane2`` and ``u_lane3`` runs from ``rst_n`` through the test-mode bypass of the top's reset synchroniser (one ``OA222x2`` cell with the synchroniser's output in this netlist) into the lane's ``desc_ready_q``, within the 889 ps that the top's constraints give ``rst_n``. That of ``u_lane1`` runs from its chain's last flop ``u_hash.state[50]`` to ``scan_out[10]``. In hold the worst path through the pins of ``u_lane0``, ``u_lane1`` and ``u_lane3`` is a descriptor bit into the arbiter's skid register, and that of ``u_lane2`` an ingress bit into ``in_data_q[61]``.

The strip as a whole, with the worst path that ends in each copy:

.. csv-table::
   :header: "Mode and corner", "Strip (ps)", "Top's own registers (ps)", "Strip outputs (ps)", "Ends in ``u_lane0``", "``u_lane1``", "``u_lane2``", "``u_lane3``"

   "func, setup at SS", "+15.8", "+47.2", "+51.5", "+34.7", "+56.8", "+56.9", "+15.8"
   "func, hold at FF", "+12.2", "+12.2", "+45.3", "+12.4", "+12.4", "+12.4", "+12.4"
   "bist, setup at SS", "+14.3", "+47.2", "+53.0", "+33.2", "+55.3", "+55.4", "+14.3"
   "bist, hold at FF", "+12.2", "+12.2", "+45.3", "+12.4", "+12.4", "+12.4", "+12.4"
   "shift, setup at SS", "+838.1", "+2,379.6", "+838.1", "+2,365.4", "+2,386.1", "+2,387.7", "+2,345.0"
   "shift, hold at FF", "+12.2", "+12.2", "+45.3", "+12.4", "+12.4", "+12.4", "+12.4"

Each copy has 2,874 sequential cells as the timer counts them (2,865 of them flops), all reached by their clocks in every session, and the same count of timed endpoints in all four copies: 6,398 and 6,139 in func at SS and FF, 5,634 and 5,631 in bist, 6,303 and 6,044 in shift.

Paths between the top and the lanes, views and flat
---------------------------------------------------

The lane's views were to be written again without the lane's derates, so that the top would not apply them twice. The hand-off views of run H1 showed that their delay arcs never carried the lane's derates and their checks carry them once, and they are byte for byte those of run M1. The top's paths into and out of the lanes were timed three ways in func: the top with the views of run M1 (``build/m1/top/views``), which gives the figures of the top's sign-off of run M1, the top with the views of run H1, and the strip flat as in run F1. Each row is the worst over the four copies, from or to a register of the top.

.. csv-table::
   :header: "Lane pins", "Dir", "Setup at SS, views of M1 (ps)", "Views of H1", "Flat", "Hold at FF, views of M1 (ps)", "Views of H1", "Flat"

   "``in_tdata``, ``in_tkeep``, ``in_tlast``, ``in_tvalid``", "in", "+513.1", "+513.1", "+514.8", "+57.6", "+57.6", "+58.1"
   "``in_tready``", "out", "+182.6", "+182.6", "+185.8", "+69.1", "+69.1", "+68.1"
   "``desc_tdata``, ``desc_tvalid``", "out", "+389.5", "+389.5", "+392.6", "+46.1", "+46.1", "+44.5"
   "``desc_tready``", "in", "+211.8", "+211.8", "+210.3", "+157.4", "+157.4", "+158.4"
   "``bist_start``", "in", "+373.2", "+373.2", "+370.7", "+75.5", "+75.5", "+77.0"
   "``bist_done``, ``bist_fail``", "out", "+122.9", "+122.9", "+125.3", "+64.5", "+64.5", "+63.6"
   "``rst_n``", "in", "+268.3", "+268.3", "+267.2", "+133.8", "+133.8", "+134.5"
   "``ring_rst_n``", "in", "+9,538.9", "+9,538.9", "+9,540.6", "+108.9", "+108.9", "+108.6"
   "``ring_in_valid``, ``ring_in_data``", "in", "+9,689.6", "+9,689.6", "+9,691.3", "+66.4", "+66.4", "+65.7"
   "``ring_out_valid``, ``ring_out_data``", "out", "+9,102.4", "+9,102.4", "+9,105.0", "+233.7", "+233.7", "+231.3"

The views agree with the flat timing within 3.2 ps on every group, either way. A second 5% on the lane's clock-to-output of ``desc_tvalid`` (261.5 ps at SS) alone would cost about 13 ps, so no derate is taken twice. The scan pins have no register of the top on their paths, since the chains run straight from the strip's ports to the lanes' pins and back.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - The lane's parasitics from before its last repair (``build/m1/lane/7_route_before_repair.spef``) given as its SS and FF files
     - ``FAIL setup/func/SS parasitics: 732 drivers without parasitics, 728 partly without`` in all six sessions, ``flat: 120 passed, 6 failed``, exit 1
   * - The top's func constraints with the root clock buffer of ``u_lane2`` disabled (``set_disable_timing``)
     - ``FAIL setup/func/SS u_lane2 endpoints: 204 timed endpoints, 2874 registers, 2772 of them without a clock`` and ``copies alike: timed endpoints 6398, 6398, 204, 6398``, in func at SS and FF, ``flat: 122 passed, 4 failed``, exit 1
   * - The script with the parasitics read in the old order
     - ``FAIL setup/func/SS parasitics: 0 drivers without parasitics, 832 partly without`` in all six sessions, ``flat: 120 passed, 6 failed``, exit 1

With the clock of ``u_lane2`` cut, its slacks alone would have passed: its paths on ``ring_clk`` still gave +9,448.0 ps inside it. Only the count of clocked registers and timed endpoints caught the copy.

Not checked
-----------

Only setup at SS and hold at FF are timed, as before. Hold at SS, setup at FF and the TT corner are left to each level's sign-off. The SS, TT and FF parasitics of each level are one extraction, so the corners differ only in the cells' views.

The flat sessions read the kit's sequential views. Sign-off's timer reads copies in which the clock gate's ``when`` conditions are blank. Each level has one clock gate, and the difference was not measured.

The top's constraints take the mean clock arrival over every register of the design they time. In the flat run that is the strip's 13,235 sequential cells, most of them in the lanes, whereas the top's sign-off takes the top's own. At run M1 the two points lie within 1 ps of each other at SS (293.2 and 292.3 ps), but nothing holds them together, so the paths from and to the strip's ports may be timed against a different point in another layout.

The path from ``rst_n`` through the reset bypass is the strip's worst in func and bist, and it is timed although ``test_mode`` is 0 there. Whether it is a false path in these modes was not checked.

The view comparison was run with a session script outside the repository, which reads the top's netlist, the views, the top's parasitics and constraints as the top's sign-off does. It reproduces the top's sign-off slacks to 0.1 ps (+513.1 ps at ``u_lane3/in_tdata[60]``, +57.6 ps at ``u_lane3/in_tdata[3]``).

Run F2: setup and hold at every corner
======================================

Run F2 timed the strip flat on the release 1.0 sign-off folders, ``build/signoff/chk_lane`` and ``build/signoff/chk_top``, whose netlists are those of run M2, with the scripts at commit 4f25f50 and changes not yet committed. The check now times setup and hold at SS, TT and FF in every mode. Each mode and corner has a session of its own, which loads only that corner's cell views and reads only that corner's parasitics file of each level, the top's first. It read:

- netlists: ``build/signoff/chk_lane/layout/final.v`` and ``build/signoff/chk_top/layout/final.v``,
- parasitics: ``build/signoff/chk_top/parasitics/CORNER.spef``, then ``build/signoff/chk_lane/parasitics/CORNER.spef`` once under each of ``u_lane0`` to ``u_lane3``, for CORNER in SS, TT and FF,
- constraints: constraints/chk_top_func.sdc, constraints/chk_top_bist.sdc and constraints/chk_top_shift.sdc,
- the kit's LVT and SLVT views of the corner and the memories' typical views.

.. code-block:: none

   make top-flat-timing FLAT_THREADS=2 FLAT_REPORTS=/var/cache/newtown-chk/exp/flat/f2/reports

The nine sessions took 115 to 126 s each on 2 threads, 17 minutes 54 seconds in all, and none used more than 1.4 GB. The run ended with ``flat: 378 passed, 0 failed``: 21 items for each check, mode and corner.

One extraction for every corner
-------------------------------

Sign-off extracts each level once, with the kit's single set of RC rules, and writes the result as ``SS.spef``, ``TT.spef`` and ``FF.spef``. The check compares the three files of each level by checksum before it times anything:

.. code-block:: none

   flat: parasitics build/signoff/chk_lane/parasitics: SS, TT and FF are equal byte for byte, sha256 78845fa012538a66
   flat: parasitics build/signoff/chk_top/parasitics: SS, TT and FF are equal byte for byte, sha256 507a1be5c58a63c7

The wire is therefore the same at every corner, and the corners of run F2 differ only in the cells' views. None of the figures below rests on a corner wire model, because there is none. Sign-off's own report says the same (``one set of RC rules serves the slow and the fast corner``), and gives each level 48.13 pF and 31.51 pF of wire at every corner.

Every copy, every mode, every corner
------------------------------------

Through the pins and inside have the meaning they have in run F1. Setup at SS and hold at FF are those of run M2, to the 0.1 ps.

.. csv-table::
   :header: "Copy", "Mode", "Corner", "Setup, through the pins (ps)", "Setup, inside (ps)", "Hold, through the pins (ps)", "Hold, inside (ps)"

   "``u_lane0``", "func", "SS", "+178.2", "+27.4", "+64.2", "+29.0"
   "``u_lane0``", "func", "TT", "+319.9", "+266.0", "+46.2", "+17.3"
   "``u_lane0``", "func", "FF", "+395.2", "+378.8", "+36.1", "+9.5"
   "``u_lane0``", "bist", "SS", "+178.7", "+27.4", "+70.8", "+29.0"
   "``u_lane0``", "bist", "TT", "+320.0", "+266.0", "+52.4", "+17.3"
   "``u_lane0``", "bist", "FF", "+395.2", "+378.8", "+42.8", "+9.5"
   "``u_lane0``", "shift", "SS", "+2,307.8", "+4,138.4", "+70.8", "+29.0"
   "``u_lane0``", "shift", "TT", "+2,483.6", "+4,377.0", "+52.4", "+17.3"
   "``u_lane0``", "shift", "FF", "+2,576.6", "+4,489.8", "+42.8", "+9.5"
   "``u_lane1``", "func", "SS", "+128.2", "+27.4", "+58.8", "+29.0"
   "``u_lane1``", "func", "TT", "+245.6", "+266.0", "+42.9", "+17.3"
   "``u_lane1``", "func", "FF", "+314.7", "+378.8", "+32.5", "+9.5"
   "``u_lane1``", "bist", "SS", "+128.7", "+27.4", "+73.2", "+29.0"
   "``u_lane1``", "bist", "TT", "+245.6", "+266.0", "+52.8", "+17.3"
   "``u_lane1``", "bist", "FF", "+314.7", "+378.8", "+39.2", "+9.5"
   "``u_lane1``", "shift", "SS", "+2,312.7", "+4,138.4", "+73.2", "+29.0"
   "``u_lane1``", "shift", "TT", "+2,487.4", "+4,377.0", "+52.8", "+17.3"
   "``u_lane1``", "shift", "FF", "+2,579.4", "+4,489.8", "+39.2", "+9.5"
   "``u_lane2``", "func", "SS", "+189.7", "+27.4", "+62.8", "+29.0"
   "``u_lane2``", "func", "TT", "+329.4", "+266.0", "+42.6", "+17.3"
   "``u_lane2``", "func", "FF", "+397.7", "+378.8", "+34.2", "+9.5"
   "``u_lane2``", "bist", "SS", "+190.2", "+27.4", "+68.0", "+29.0"
   "``u_lane2``", "bist", "TT", "+329.4", "+266.0", "+49.4", "+17.3"
   "``u_lane2``", "bist", "FF", "+397.7", "+378.8", "+40.3", "+9.5"
   "``u_lane2``", "shift", "SS", "+2,315.4", "+4,138.4", "+68.0", "+29.0"
   "``u_lane2``", "shift", "TT", "+2,491.2", "+4,377.0", "+49.4", "+17.3"
   "``u_lane2``", "shift", "FF", "+2,582.6", "+4,489.8", "+40.3", "+9.5"
   "``u_lane3``", "func", "SS", "+151.8", "+27.4", "+62.1", "+29.0"
   "``u_lane3``", "func", "TT", "+278.9", "+266.0", "+42.8", "+17.3"
   "``u_lane3``", "func", "FF", "+356.1", "+378.8", "+31.2", "+9.5"
   "``u_lane3``", "bist", "SS", "+152.4", "+27.4", "+75.5", "+29.0"
   "``u_lane3``", "bist", "TT", "+279.0", "+266.0", "+54.4", "+17.3"
   "``u_lane3``", "bist", "FF", "+356.1", "+378.8", "+40.4", "+9.5"
   "``u_lane3``", "shift", "SS", "+2,294.9", "+4,138.4", "+75.5", "+29.0"
   "``u_lane3``", "shift", "TT", "+2,468.6", "+4,377.0", "+54.4", "+17.3"
   "``u_lane3``", "shift", "FF", "+2,558.7", "+4,489.8", "+40.4", "+9.5"

The strip as a whole, with the worst path that ends in each copy:

.. csv-table::
   :header: "Mode, check and corner", "Strip (ps)", "Top's own registers (ps)", "Strip outputs (ps)", "Ends in ``u_lane0``", "``u_lane1``", "``u_lane2``", "``u_lane3``"

   "func, setup at SS", "+22.1", "+22.1", "+79.1", "+27.4", "+27.4", "+27.4", "+27.4"
   "func, setup at TT", "+120.9", "+206.7", "+120.9", "+266.0", "+266.0", "+266.0", "+266.0"
   "func, setup at FF", "+144.2", "+255.6", "+144.2", "+378.8", "+378.8", "+378.8", "+378.5"
   "func, hold at SS", "+28.4", "+28.4", "+84.2", "+29.0", "+29.0", "+29.0", "+29.0"
   "func, hold at TT", "+17.0", "+17.0", "+60.0", "+17.3", "+17.3", "+17.3", "+17.3"
   "func, hold at FF", "+9.5", "+9.5", "+46.7", "+9.5", "+9.5", "+9.5", "+9.5"
   "bist, setup at SS", "+22.1", "+22.1", "+79.1", "+27.4", "+27.4", "+27.4", "+27.4"
   "bist, setup at TT", "+120.9", "+206.7", "+120.9", "+266.0", "+266.0", "+266.0", "+266.0"
   "bist, setup at FF", "+144.2", "+255.6", "+144.2", "+378.8", "+378.8", "+378.8", "+378.5"
   "bist, hold at SS", "+28.4", "+28.4", "+84.2", "+29.0", "+29.0", "+29.0", "+29.0"
   "bist, hold at TT", "+17.0", "+17.0", "+60.0", "+17.3", "+17.3", "+17.3", "+17.3"
   "bist, hold at FF", "+9.5", "+9.5", "+46.7", "+9.5", "+9.5", "+9.5", "+9.5"
   "shift, setup at SS", "+830.1", "+2,191.1", "+830.1", "+2,307.8", "+2,312.7", "+2,315.4", "+2,294.9"
   "shift, setup at TT", "+871.9", "+2,384.9", "+871.9", "+2,483.6", "+2,487.4", "+2,491.2", "+2,468.6"
   "shift, setup at FF", "+895.2", "+2,478.7", "+895.2", "+2,576.6", "+2,579.4", "+2,582.6", "+2,558.7"
   "shift, hold at SS", "+29.0", "+29.6", "+84.2", "+29.0", "+29.0", "+29.0", "+29.0"
   "shift, hold at TT", "+17.0", "+17.0", "+60.0", "+17.3", "+17.3", "+17.3", "+17.3"
   "shift, hold at FF", "+9.5", "+9.5", "+46.7", "+9.5", "+9.5", "+9.5", "+9.5"

Each copy has 2,875 sequential cells as the timer counts them, all reached by their clocks in every session. The four copies have the same count of timed endpoints in every session, and the counts do not change with the corner: 6,400 for setup and 6,141 for hold in func, 5,636 and 5,633 in bist, 6,305 and 6,046 in shift.

Setup binds at SS and hold at FF, in every copy and mode. Hold at SS is met by +28.4 ps and setup at FF by +144.2 ps, so neither is a new limit. Hold falls from SS to FF on every kind of path, inside each copy from +29.0 to +17.3 to +9.5 ps. At TT and FF the strip's worst setup path in every mode is the feed-through from ``s2_axis_tlast`` to ``s2_axis_tready``, whose budgets are fixed times and so do not shrink with the cells. At FF in func and bist the worst path that ends in ``u_lane3`` starts at the port ``scan_in[30]`` (+378.5 ps), 0.3 ps below the copy's worst inner path.

The strip's slacks agree with the top's own sign-off, which times the lanes by their views, at every corner in func and bist (setup +22.1, +120.9 and +144.2 ps, hold +28.4, +17.0 and +9.5 ps at SS, TT and FF). In shift they agree too, except hold at SS, where sign-off gives +28.4 ps from ``u_bist_seq.finished[1]`` to the ``SI`` pin of ``u_ingress0.lane_tdata[14]`` and the flat run +29.0 ps. Why the flat run does not see that path in shift was not looked into. The hold inside each copy at TT and FF equals the lane's own sign-off (+17.3 and +9.5 ps). The lane's own setup figures come from its port budgets (run F1), so they are not compared.

Registers of the spare places
-----------------------------

The figures in this part were added in a second run of the whole check on the same folders, after the check had gained the spare places (Spare cells and revision in the specification). In each SS session it now finds the registers of each place by name and reports the worst setup path that ends at them. The command was the one above with ``FLAT_REPORTS=/var/cache/newtown-chk/exp/flat/f2b/reports``. The nine sessions took 110 to 126 s each on 2 threads, 17 minutes 18 seconds in all, in under 1.4 GB, and the run ended with ``flat: 411 passed, 0 failed``: the 378 items of the first run and 11 for each mode at SS. Every figure that the first run gave came out the same in ``tables.txt``.

.. code-block:: none

   PASS setup/func/SS u_lane0 resolve: 70.6 ps at 182 registers matching u_lane0/u_resolve*
   PASS setup/func/SS top arbiter: 112.0 ps at 136 registers matching u_arbiter*

.. csv-table::
   :header: "Place", "Registers (instance names)", "Registers", "func, setup at SS (ps)", "bist", "shift"

   "Resolve loop of ``u_lane0``", "``u_lane0/u_resolve*``", "182", "+70.6", "+70.6", "+4,181.6"
   "Ring station of ``u_lane0``", "``u_lane0/u_station*``", "121", "+84.4", "+84.4", "+2,666.6"
   "Resolve loop of ``u_lane1``", "``u_lane1/u_resolve*``", "182", "+70.6", "+70.6", "+4,181.6"
   "Ring station of ``u_lane1``", "``u_lane1/u_station*``", "121", "+84.4", "+84.4", "+2,561.1"
   "Resolve loop of ``u_lane2``", "``u_lane2/u_resolve*``", "182", "+70.6", "+70.6", "+4,181.6"
   "Ring station of ``u_lane2``", "``u_lane2/u_station*``", "121", "+84.4", "+84.4", "+2,665.0"
   "Resolve loop of ``u_lane3``", "``u_lane3/u_resolve*``", "182", "+70.6", "+70.6", "+4,181.6"
   "Ring station of ``u_lane3``", "``u_lane3/u_station*``", "121", "+84.4", "+84.4", "+2,536.2"
   "Arbiter", "``u_arbiter*``", "136", "+112.0", "+111.5", "+2,191.1"
   "Ring station of the top", "``u_station*``", "121", "+498.0", "+498.0", "+2,344.6"
   "Ring root", "``u_ring_root*``", "104", "+4,385.2", "+4,385.2", "+2,385.2"

In func and bist the four copies give the same figures to the 0.1 ps, from the same paths. The worst path to each resolve loop starts at ``u_regs.mask_loose_q[49]`` and ends at ``u_resolve.reach_normal[8]``, and the worst to each copy's ring station runs from ``u_station.frame_addr[6]`` to ``u_station.rdata_hold[20]``, both on ``clk``. The arbiter's worst path in func and bist comes from the port ``m_axis_tready`` to ``u_arbiter.m_axis_tdata[55]``, so its slack rests on that port's budget. The top's ring station is reached from ``u_regs.core_done``, and the ring root's worst path starts at the port ``ring_req_valid`` on the 10 ns ring clock. In shift every place has more than 2 ns. There the worst path to each copy's ring station comes from its ``scan_in`` port to the ``SI`` pin of ``u_station.rdata_hold[9]``, so the copies differ with the wire to their ports, and the worst to the arbiter and the top's ring station starts at ``rst_n``.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - The lane's sign-off folder without ``TT.spef`` (the netlist and the SS and FF files linked into a scratch folder)
     - ``ERROR: the check could not run: no file at .../lane/parasitics/TT.spef``, exit 2, before any session
   * - The lane's ``TT.spef`` replaced by the extraction of run M1 before its last repair (``build/m1/lane/7_route_before_repair.spef``), and in a one-off copy of the script the hold budget raised to +30 ps and the modes cut to func
     - ``flat: parasitics .../lane/parasitics: the corners differ, SS 78845fa012538a66, TT cc64c6259cc3a39f, FF 78845fa012538a66``; ``FAIL setup/func/TT parasitics: 8780 drivers without parasitics, 58523 partly without`` and the same for hold; ``FAIL hold/func/SS u_lane0 inside: 29.0 ps``, ``FAIL hold/func/TT u_lane0 inside: -18.7 ps`` and ``FAIL hold/func/FF strip all: 9.5 ps`` among others; ``flat: 90 passed, 36 failed``, exit 1
   * - In a one-off copy of the script, the arbiter's pattern misspelt as ``u_arbitre*`` and the run cut to func at SS (reports in ``/var/cache/newtown-chk/exp/flat/f2b/wrong``)
     - ``FAIL setup/func/SS top arbiter: no register matches u_arbitre*``, the place's cell in ``tables.txt`` left as ``-``, ``flat: 52 passed, 1 failed``, exit 1

The second run shows that the TT session reads the TT file and no other: only the TT items failed on the parasitics, while SS and FF read the release files and passed them. Its setup items at SS, TT and FF, whose budget stayed at 0 ps, passed. The raised budget and the shorter mode list lived only in the one-off copy, and the repository's script was not changed for the run.

Not checked
-----------

The parasitics are one extraction at every corner, so nothing here covers a wire corner. If sign-off gains corner RC rules, the checksum lines will say that the files differ, and the figures will then carry them.

The memories have typical views only, so every path through a memory is an estimate at all three corners, as it is at each level's sign-off.

The other items that run F1 left unchecked still stand: the clock gate's ``when`` conditions, the mean clock arrival taken over the strip's registers, and whether the path from ``rst_n`` through the reset bypass is false in func and bist.

The one-off run with the raised budget covered the func mode only, and the one with the misspelt pattern func at SS only.

The spare places are judged against 0 ps. Whether a given fix has room for two more LVT gates and the wire from its group is left to whoever plans the fix, since it depends on the gates and the distance. Setup at TT and FF and hold at every corner are not reported for the places.

Run F3: the layouts of release 1.1
----------------------------------

Run F3 is the flat timing of run M4, ``make signoff`` on a clean checkout of commit a427464, on the layouts with the spare cells and the identity register. The check of commit e549109 had failed in run M3 on the parasitics items alone: the report listed 970 drivers without parasitics, 962 of them the outputs of spare gates and 8 the outputs of the unused revision tie cells, none of which drives a load. The check now counts a listed driver whose net reaches no input pin as an open output and leaves it out of the judged count, and says how many it left out. A session with half of the lane's SS extraction cut away still counted 35,252 drivers without parasitics beside the 970 open outputs, so the item still fails on missing wires.

F3 ended ``flat: 411 passed, 0 failed``. Each level's three corner files were again equal byte for byte. The strip's worst setup at SS was +40.0 ps, inside each lane copy, and its worst hold +4.6 ps at FF, at the top's own registers, against +9.7 ps at the top's sign-off with the lanes' views. The table of every mode and corner is in the release record (runs/release.rst), and the places of the spare groups had at least +60.1 ps of setup at SS (each resolve loop).

The top's own sign-off against the flat run (runs F9 to F11)
------------------------------------------------------------

At FF the top's own sign-off of release 1.4 read +9.9 ps of hold (+11.3 ps on paths from input ports), and the flat run of the same netlists and extractions read +1.0 ps at the top's own registers. The worst flat path runs from ``s1_axis_tlast`` to the ``D`` pin of ``u_ingress1.last_history[0]`` with +1.01 ps, and the same endpoint has +11.26 ps in the top's sign-off (func, FF, ``sta.tsv``). Both runs time the same data path (40.29 ps from the port) against the same capture (required time 187.61 ps). They differ only in the clock arrival that the input delay counts from.

Cause
~~~~~

The port budgets count from the register nearest the mean clock arrival over the registers that the session sees. The top's sign-off sees each lane as a macro, so its mean is over the top's 1,556 registers on ``clk``. The flat run saw all 12,704, of which 11,148 are in the lanes, and the lanes' registers see the clock 12 to 21 ps earlier than the top's. The flat run therefore counted from a register inside ``u_lane1``:

.. csv-table::
   :header: "Corner", "Mean, top (ps)", "Mean, lanes (ps)", "Mean, all (ps)", "Reference, top's sign-off", "Reference, flat run"

   "SS", "282.08", "260.71", "263.33", "``u_counters.bytes[80]`` (282.08)", "``u_lane3/u_regs.gear_stage_q[30]`` (263.32)"
   "TT", "206.11", "189.99", "191.96", "``u_ingress3.skid_tdata[10]`` (206.11)", "``u_lane1/gear_capture[227]`` (191.96)"
   "FF", "161.96", "149.86", "151.34", "``u_ingress3.skid_tdata[9]`` (161.96)", "``u_lane1/u_prefix.g_carry[4].carry_q[42]`` (151.35)"

On ``ring_clk`` the two means lie within 0.5 ps at every corner. At FF the early arrival at the top's reference is 151.70 ps and at the flat run's 141.45 ps, which is the whole 10.25 ps at ``last_history[0]``. At SS the output budgets count from the late arrivals, which differ by 19.69 ps. The top's registers on port paths lie within 4.6 ps of the top's mean at every corner, and within 22.3 ps of the strip's mean at SS. The lanes' registers on the scan ports lie 25.9 ps from the top's mean at SS, which sign-off cannot see.

Two further differences stood behind the port budgets:

- The lanes' timing views were written from the layout tool's own extraction, while the top's sign-off extracts the top afresh and the flat run reads the lane's sign-off extraction. Summed over the lane's 16,628 nets the two extractions differ by 5.4% in capacitance and 1.5% in resistance. At FF the view's hold check at ``u_lane0/scan_in[1]`` was 4.30 ps short, and at SS the view's clock-to-output at ``scan_out[0]`` 8.13 ps fast.
- The flat sessions read the kit's sequential views, whose clock gate arcs carry ``when`` conditions. With them the timer loses the gated clock of ``u_bist_seq`` in shift mode, so 169 endpoints per check in shift were timed by sign-off alone, and the flat run counted from ``u_ingress2.lane_tdata[9]`` instead of ``u_ingress3.skid_tdata[9]``. In bist the four ports ``scan_out[5]``, ``[15]``, ``[25]`` and ``[35]`` were timed by sign-off alone too, and they are timed in both runs with sign-off's views. Why these four was not looked into.

No flat path runs from a lane's input pin to one of its output pins in any mode or corner.

Fix
~~~

The flat run now stops each lane's clocks at their first cells while it reads the constraints, so that its mean is over the top's own registers and it counts from the same register as the top's sign-off. It reads the sequential views that the top's sign-off reads. The views that the top's sign-off reads are written from the lane's sign-off extraction (``LANE_VIEW_SPEF``, into ``build/lane/signoff_views``), after the lane's sign-off, and so are the lane views and the strip's views of the hand-off. The layout's own views, which the top's layout reads, still take the layout tool's extraction.

The strip-wide mean was not kept. No session that reads the lanes' views can see their registers, neither the top's sign-off nor a chip's, so that mean would leave the flat run counting from a point that nobody else uses. Balancing the top's tree to the lanes' would need a new layout and holds at one corner only, since the gap grows from 10.6 ps at FF to 18.8 ps at SS.

Comparison
~~~~~~~~~~

The flat check now reads the top's sign-off slacks of each mode and corner (``timing/MODE/CORNER/sta.tsv``), compares them endpoint by endpoint with the flat slacks, and fails where the top's own is more than 2.0 ps above the flat run's. The classes are the top's own registers, its input and output ports, paths into a lane, out of a lane, from lane to lane and through a lane. A lane pin is compared with the worst flat path through it, because the pin's own slack leaves out the common clock's credit. An endpoint timed on one side only, an unread line, an empty class or a reference register that differs is a failure. Each session takes about a minute longer for the paths through the lane pins.

Run F9 ran the check with the flat-side fix on release 1.4's sign-off folders (L16, T55): 531 passed, 42 failed, each failure in the classes into and out of the lanes, where the views' extraction still differed. Run F10 ran it with a scratch copy of T55's folder whose ``sta.tsv`` files came from a session that times the top as its sign-off does, with the lane's views written from L16's sign-off extraction; that session gave the released ``sta.tsv`` slacks to 0.001 ps with the released views. F10 gave 573 passed, 0 failed. Worst of sign-off minus flat slack in func, in ps (bist and shift lie within 0.9 ps of func):

.. list-table::
   :header-rows: 1

   * - Class
     - Hold FF, release 1.4
     - Hold FF, F9
     - Hold FF, F10
     - Setup SS, release 1.4
     - Setup SS, F9
     - Setup SS, F10
   * - Top registers
     - +9.1
     - 0.0
     - +0.1
     - 0.0
     - 0.0
     - 0.0
   * - Top inputs
     - +10.3
     - 0.0
     - 0.0
     - -0.2
     - 0.0
     - 0.0
   * - Top outputs
     - +0.4
     - 0.0
     - 0.0
     - +19.7
     - 0.0
     - 0.0
   * - Into lanes
     - +14.6
     - +4.3
     - -0.5
     - +1.8
     - +6.3
     - +1.1
   * - Out of lanes
     - +7.6
     - +5.5
     - +1.5
     - +27.8
     - +8.1
     - -0.5
   * - Lane to lane
     - +1.9
     - +1.9
     - +0.6
     - -3.6
     - -3.6
     - -0.3
   * - Through lanes
     - no path
     - no path
     - no path
     - no path
     - no path
     - no path

The release 1.4 column compares the released flat run (F7) with the released sign-off (T55). The top-register row's +9.1 ps is the reference again: the flat run's worst path to that register starts at the port ``m_axis_tready``. Into the lanes, 10.25 ps of the +14.6 ps is the reference and 4.30 ps the view's hold check at ``u_lane0/scan_in[1]``; out of the lanes at SS, about 19.7 ps of the +27.8 ps is the reference and 8.13 ps the view's clock-to-output.

The check was seen to fail on two one-off copies cut to func at FF. With one endpoint removed from ``sta.tsv`` and one number garbled it reported ``1 endpoints timed on one side only`` and ``1 lines ... unread`` (53 passed, 7 failed). With the lanes' clocks not stopped it reported ``FAIL reference/func/FF clk`` naming ``u_lane1/u_prefix.g_carry[4].carry_q[42]/CLK`` and ``top inputs ... 10.26 ps`` (52 passed, 8 failed).

Release 1.5 (runs F11 and F12)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run F11 ran the check on release 1.5's sign-off runs L18 and T60, whose lane views come from L18's extraction. The reference registers matched, the top's own classes agreed within 0.8 ps and the paths into the lanes within 1.0 ps, but 18 of 162 comparison items failed (555 passed), all out of the lanes or from lane to lane, 2.10 to 3.83 ps over, none in the top's own classes:

.. code-block:: none

   FAIL setup/func/FF out of lanes: sign-off 542.58 ps, flat 538.75 ps at u_bist_seq.cycles[8]$_SDFFE_PP0P_/D, worst of 53 endpoints, top minus flat 3.83 ps
   FAIL hold/func/FF out of lanes: sign-off 43.39 ps, flat 41.25 ps at u_arbiter.skid_tdata[58]$_DFFE_PP_/D, worst of 74 endpoints, top minus flat 2.14 ps
   FAIL hold/func/SS lane to lane: sign-off 174.85 ps, flat 172.59 ps at u_lane1/ring_in_data[13], worst of 53 endpoints, top minus flat 2.25 ps
   flat: 555 passed, 18 failed

The two paths at FF, timed both ways in sessions of their own, show where the rest lies. At ``skid_tdata[58]`` the top's clock buffer ``clkbuf_leaf_1_clk`` reaches ``u_lane1/clk`` 0.95 ps later in the top's timing, because the view gives the lane's clock pin its whole net as one load where the flat run sees the net's resistance, and the view's early arc from ``clk`` to ``desc_tdata[58]`` (132.61 ps) is 1.44 ps longer than the lane's cells and wires between the same points. At ``cycles[8]`` the lane's output buffer drives 21.6 fF of wire across the lane's edge. The view ends its arc at the pin with a slew of 38.9 ps and the top then times its part of the wire, while the flat run times the whole net from the buffer, so the next gate's input is 3.5 ps later there. Both are errors of the view as a model at the lane's pins, up to 2.5% of an arc (3.83 ps of 151 ps, before derates), and the view writer has no setting for either.

The top's constraints now give the lanes' views the doubled cell derate that the memories' typical-only views carry (0.90 early, 1.10 late), and the flat run, which times the lanes' cells, skips it. Timed again with it, the two paths read 36.41 ps of hold and 535.03 ps of setup in the top's timing, 4.84 ps and 3.72 ps below the flat run. The fix at the cause, a buffer at each of the lane's pins so that no wire of the lane crosses its edge with a long run, would need a new lane layout and was not made in this release.

Run F12 is the flat timing of ``make signoff`` on the release's layouts (M12's build, commit e44a723), with the lanes' views derated: ``flat: 573 passed, 0 failed``. The reference registers match in every mode and corner, and the largest difference of the top's own sign-off over the flat run on any endpoint is 1.2 ps (setup at TT into ``u_lane0/scan_in[1]``). The flat run reads hold +9.4 ps at FF at the top's own registers, as the top's sign-off does, +10.0 ps inside each lane copy, and setup +57.5 ps at SS inside each lane copy and +85.1 ps at the top's own registers.

.. code-block:: none

   PASS reference/func/FF clk: flat run u_counters.forced[64]$_SDFFE_PP0P_/CLK, top's sign-off u_counters.forced[64]$_SDFFE_PP0P_/CLK
   PASS hold/func/FF top inputs: sign-off 12.47 ps, flat 12.47 ps at u_ingress0.skid_tdata[18]$_DFFE_PP_/D, worst of 762 endpoints, top minus flat 0.00 ps
   PASS setup/func/TT into lanes: sign-off 392.85 ps, flat 391.62 ps at u_lane0/scan_in[1], worst of 369 endpoints, top minus flat 1.23 ps
   flat: 573 passed, 0 failed

Not checked
~~~~~~~~~~~

The lanes' scan registers lie 25.9 ps from the top's mean at SS in release 1.4, inside the 30 ps that sign-off allows for the top's registers on port paths, but sign-off cannot see them and no check holds them there. The memories' views are typical only, so every path through a memory is an estimate.

Release 1.6 (run F13)
---------------------

Run F13 is the flat timing of release 1.6's layouts, with the top's sign-off T66 and the lane's L20 (``make top-flat-timing`` in the project's build at commit f85fa38): ``flat: 573 passed, 0 failed``, in 1,771 s on 4 threads a session. The largest difference of the top's own sign-off over the flat run on any endpoint is 1.04 ps (setup at TT into ``u_lane1/in_tdata[4]``). The flat run reads setup +13.7 ps at SS inside each lane copy and +62.9 ps at the top's own registers, and hold +7.8 ps at FF inside each lane copy and +9.6 ps at the top's own registers, as the two sign-offs do. The lane's own sign-off reads +2.5 ps of setup, at its input port budgets, which the strip's real drivers beat.

Release 1.7 (run F14)
---------------------

Run F14 is the flat timing step of the release build M15 at commit a6975fa, whose layouts and sign-off netlists equal those of T71 and L21 byte for byte: ``flat: 573 passed, 0 failed``, in 2,109 s of sessions while other runs shared the machine. The largest difference of the top's own sign-off over the flat run is 0.91 ps (setup at TT into ``u_lane0/ring_rst_n``). The flat run reads setup +24.8 ps at SS inside each lane copy and +78.2 ps at the top's own registers, and hold +8.5 ps at FF inside each lane copy and +0.8 ps at the top's own registers (``s0_axis_tdata[52]`` into ``u_ingress0.skid_tdata[52]``), as the top's sign-off does. The lane's own sign-off reads +12.4 ps of setup, at its input port budgets, which the strip's real drivers beat.
