Flat timing per lane copy (run F1)
==================================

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
