Sign-off on the 4:1 outline (runs L7, T5, L8 and T6)
=====================================================

These runs took both levels of the 4:1 outline (specification, Floorplan) through sign-off: the lane of run O12 with the ECO stage, and the top with the spine of run W6 and the grid of runs I1 to I3.

The lane, run L7
----------------

Run L7 (commit 2f22c33) passed every check of the lane except ``record``, whose figures still came from the lane of the frozen outline. Run with ``--record`` it gave SIGNOFF PASS:

.. code-block:: none

   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
   figures: ... power_mw=48.081 ... setup_slack_ns=0.010741 hold_slack_ns=0.009493 ...
   SIGNOFF PASS chk_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO stage had taken the one setup miss of the route (``in_tdata[40]`` into ``in_data_q[40]``, -7.1 ps, behind two hold buffers) and four slew misses (326.7 ps against 320 ps) to +9.7 ps and none, by resizing four cells and adding one buffer on nine nets.

The memories' power now comes from their views alone, with nothing added (specification, Power). Sign-off's power report gives, for each instance over the workload:

.. list-table::
   :header-rows: 1

   * - Instance
     - View
     - Internal (mW)
     - Leakage (mW)
     - Total (mW)
   * - ``u_gear_1.u_macro`` to ``u_gear_8.u_macro``
     - ``fakeram_256x64``
     - 3.026 each
     - 0.129 each
     - 3.188 to 3.252
   * - ``u_fifo.u_macro``
     - ``fakeregfile_128x64``
     - 6.052
     - 0.129
     - 6.181

The nine memories draw 31.9 mW of the lane's 48.1 mW. Run L6 counted 49.1 mW for them, because the frozen limits added 2.0 mW and 1.5 mW to each view's own figure. These views are typical only, so power and drop are estimates.

The top, run T5
---------------

Run T5 (commit 8ac4cf0, top of run W6 with the lane of L7) passed 27 checks. Its static drop met the top's share for the first time:

.. code-block:: none

   Percentage drop  : 1.26 %     (VDD, 8.82 mV)
   Percentage drop  : 1.18 %     (VSS, 8.25 mV)
   fail pending/*: nothing fails under the pending row chk_top:ir:*: remove the row

The pending row of the drop was therefore removed. The DRC deck, on 108 of the top's 540 windows, found one rule broken in all four lanes:

.. code-block:: none

   fail rule/M4.S.2: 30 of 'Min. horizontal spacing between M4 : 40nm' at (234.49, 5.40) in chk_top ...

Every marker stood at the FIFO macro's west edge, 0.024 to 0.058 um inside it. With M5 straps every 2.7 um, one strap crosses the FIFO 0.05 um inside that edge, and the grid's M4-M5 vias onto the FIFO's M4 supply stripes stood 34 nm from its M4 pins. The lane's own DRC had sampled 36 of 110 windows and missed it. The lane's ECO stage now takes out the 44 vias within 0.15 um of the FIFO's pin edge; the FIFO keeps its other crossings with the grid. Changing the grid or the obstructions before placement changes the lane's placement, and run O13 of the outline record, with an M4 obstruction beside the FIFO's pins from the floorplan on, left 35,607 violations in the band; the ECO stage leaves placement and routing as they are.
