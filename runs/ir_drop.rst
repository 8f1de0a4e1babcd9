Static drop of the top
======================

Run M1 failed the top's static drop at 6.59% on VDD and 6.26% on VSS, against the top's share of 2.0% a rail. Run I1 took sign-off's own solution of M1 apart by grid segment, and runs I2 and I3 estimated the old and the new grid on the new outline (438.696 x 110.70 um) at the floorplan, with the routed lane of the new outline (214.272 x 49.95 um, M6 supply pins every 8.1 um). The new grid estimated 1.23% on VDD and 1.14% on VSS, and sign-off measured 1.26% and 1.18% on the routed top of the 46-row spine (run T6, at the end).

Taking the drop apart
---------------------

Sign-off's ``ir`` folder holds, for each net, the current in every resistor of its solution (``NET.current.csv``), the voltage at every instance pin (``NET.voltage.csv``) and the script that set the sheet and cut resistances and the feed points (``NET.tcl``). ``checks/ir_segments.py`` rebuilds the resistors from the layout that sign-off read: a wire gets the squares of the shape it runs along, and a via the cuts that the solver merged into its two nodes. It then finds every node's voltage from the currents, outward from the feed points, and follows the path that feeds the worst node, from neighbour to neighbour by the largest current, back to a bump. You run it from the project's root:

.. code-block:: sh

   python3 checks/ir_segments.py --ir build/signoff/chk_top/ir --lef build/top/views/chk_lane.lef

The script passes a net only when its rebuilt lane voltages lie within 5% of sign-off's worst drop from sign-off's own, and it stops on any line it cannot read. On M1 the rebuilt worst drop was 46.17 mV against sign-off's 46.10 mV on VDD and 43.81 against 43.80 mV on VSS, and no resistor disagreed with its neighbours by more than 0.9 mV. It was seen to fail twice: on a copy of M1's ``VDD.current.csv`` with one coordinate replaced by a word (exit 2, "line 1001: could not convert string to float") and on an estimate by the layout tool's own solver, which spreads a lane's current along its pins (exit 1, "the rebuilt lane drops differ from sign-off's by 5.58 mV").

Sign-off's solver joins each lane's current to one node, tied to the middle and to both ends of every M6 supply pin of the lane's abstract. In M1 those three points drew 17, 45 and 31 mA of the 93 mA of ``u_lane1``, and the current ran along the 0.288 um pins, at 1.3 ohm a micron, from the nearest M7 strap to them. The rest of the drop lay around the single feed point on each bump's 1.6 um M9 strap and along the 1.6 um M8 straps, which stood 12 um apart.

Drop on the path from a bump to the worst lane pin, in mV. I1 is sign-off's solution of run M1 (old outline and grid, lanes at 65.2 mW with 17.5 mW added to their memories). I2 and I3 are estimates on the new outline with lanes at 47.6 mW. "Near a bump" is M9 within 10 um of a feed point.

.. list-table::
   :header-rows: 1

   * - Segment
     - I1 VDD
     - I1 VSS
     - I2 VDD
     - I2 VSS
     - I3 VDD
     - I3 VSS
   * - M9 near a bump
     - 22.58
     - 16.31
     - 4.85
     - 23.95
     - 0.66
     - 0.00
   * - M9 further out
     - 0.00
     - 6.86
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - V8, M8 to M9
     - 0.70
     - 0.20
     - 0.62
     - 1.05
     - 0.03
     - 0.08
   * - M8
     - 11.18
     - 16.07
     - 7.70
     - 30.07
     - 0.35
     - 0.33
   * - V7, M7 to M8
     - 0.50
     - 0.10
     - 0.31
     - 0.10
     - 0.39
     - 0.43
   * - M7
     - 0.00
     - 0.00
     - 0.00
     - 3.39
     - 3.63
     - 0.00
   * - V6, M6 to M7 on the lanes
     - 0.97
     - 0.22
     - 0.66
     - 0.43
     - 0.89
     - 1.21
   * - M6 lane pins
     - 10.23
     - 4.04
     - 26.79
     - 7.47
     - 2.55
     - 5.95
   * - Path total, rebuilt
     - 46.17
     - 43.81
     - 40.93
     - 66.46
     - 8.50
     - 8.00
   * - Worst drop by the solver
     - 6.59%
     - 6.26%
     - 5.82%
     - 9.49%
     - 1.23%
     - 1.14%

The spine's own cells lay 32.6 mV (VDD) and 30.4 mV (VSS) from the supply in I1 and at most 2.8 mV in I3, most of it in the grid above them. The path to a spine cell at the floorplan runs along rails that carry lane current, so only its total is given here.

The new grid
------------

The bumps were moved, and the grid above the lanes' pins was made as dense as the rules allow.

.. list-table::
   :header-rows: 1

   * - Part
     - Before
     - After
   * - Bumps
     - one point on an M9 strap, VDD and VSS in alternate columns 25 um apart, rows at the strip's edges
     - 18 a net in columns 50 um apart about the middle of the strip, the nets taking turns every 25 um down a column, each with a 16 um pad drawn on M9 and fed at 9 points
   * - M9
     - 1.6 um, one strap a net every 50 um
     - 2.0 um straps 1.125 um apart, eight to a bump pitch, so that each pad covers three straps of its net, which three 2 um bars join, and the other net's straps stop 1 um short of the pad
   * - M8
     - 1.6 um every 12 um
     - 2.0 um straps 1 um apart, each net every 6 um
   * - M7 over the lanes
     - 0.544 um every 10.8 um for each net
     - 0.544 um pairs at both ends of each lane, on either side of its middle and every 5.36 um between
   * - Cuts
     - V6 at 0.078 um, V8 at 0.114 um pitch
     - the same

The columns at 19.35 + 50 k um stand 5 um from the inner ends of all four lanes and 12 um from their middles. Only two rows a net fit with the whole pad inside the strip, at 17.85 and 67.85 um for VDD and 42.85 and 92.85 um for VSS. M8 and M9 are 2 um wide, their widest by the technology rules and the deck (M8.W.5, M9.W.5), and 1 um apart, which the deck asks of any two parallel edges longer than 1 um (M8.S.8, M9.S.8). M7 can be no wider than 0.544 um. The pairs between the lane's columns stand where a lane's real current enters its pins, which sign-off's solver does not see. They take 22% of M7 over the lanes, and the north ports spread from 192.2 to 246.7 um out to 188.4 to 250.2 um.

Variants were estimated by sign-off's solver at 48 mW a lane, on floorplans of the same outline with the settings of that hour. M8 straps of 1.0 or 1.5 um instead of 2.0 um gave a worst net of 1.20% and 1.19% against 1.08%, M7 pairs every 10.7 um over the lanes 1.16%, and end straps of 0.288 um 1.19%. The M8 offset moved the worst net between 1.08% and 1.19%, and 1.5 um was kept. The lane's M6 pins stood every 2.7 um and then every 5.4 um during this work. With them the new grid gave 1.08% and 1.10% (0.92% on VSS) at the lanes' 47.8 mW, against 1.23% with the pins every 8.1 um, so the pins need not change for the drop. A feed square of 1.0, 1.6 or 2.0 um at each point changed the result by 0.06 points at most.

Estimates
---------

The estimates ran on the top's floorplan with the supply at 0.7 V and the top's own cells, about 5 mW, not placed. A lane drew 65.2 mW at M1, 17.5 mW of which the old limits added to its nine memories. The floorplan stage takes 47.8 mW for it. A sign-off power run of the routed lane of the new outline (run I4, ``--only power``) measured 47.6 mW, of which 31.7 mW in the memories, but the lane's flow rewrote its final DEF, netlist and parasitics during that run.

.. list-table::
   :header-rows: 1

   * - Estimate
     - VDD
     - VSS
   * - Layout tool, in the floorplan stage (``drop:`` lines of its log), lanes at 47.8 mW
     - 0.99%
     - 0.95%
   * - Sign-off's solver, OpenROAD's ``analyze_power_grid`` run by hand on the floorplan DEF, lanes at 47.6 mW
     - 1.23%
     - 1.14%
   * - The same with the lanes at 65.2 mW
     - 1.69%
     - 1.56%

The layout tool spreads a lane's current along its pins, so its estimate is lower on VDD, where the worst pin end draws the most. In I3 the drop left lies mostly on the lanes' pins and the M7 straps over them. A single pin end or middle near a bump draws up to 8.1 mA on VDD and 9.9 mA on VSS, and at each end of a lane one net's strap stands 0.6 um further from the pin end than the other's.

What was checked
----------------

The flow's deck, cut down to the rules of M6 to M9 and V6 to V8, found nothing on I3's floorplan beyond the V6.M7.AUX.2 (28) and V7.M8.AUX.2 (476) markers, which M1's GDS has too (28 and 147) and stock blocks break. M8.W.5, M9.W.5 and the spacing rules of M8 and M9 found nothing, pads included. Global route of the new outline overflows with either grid at the time of these runs. With the same flow files and the routed lane, 4% of the die was over capacity with either grid, with 841 gcell edges short of tracks with the new grid against 1,986 with the old. The sign-off run with ``--early`` on a placed top with the new grid passed its five checks (lock, placement, exceptions, constrained, sdc).

Sign-off on the routed top, run T6
----------------------------------

Run T6 (commit 3584752, spine of 46 rows, the lane of run L8 at 48.1 mW) passed the top's drop:

.. code-block:: none

   Percentage drop  : 1.26 %     (VDD, 8.82 mV)
   Percentage drop  : 1.18 %     (VSS, 8.25 mV)

``checks/ir_segments.py`` on T6's own ``ir`` folder (``make check-ir-segments``, 2 passed) rebuilt the worst drop within 0.4 mV and took it apart, on the path from the bump to the worst lane pin:

.. list-table::
   :header-rows: 1

   * - Segment
     - I1 VDD (mV)
     - T6 VDD (mV)
     - T6 VSS (mV)
   * - M9 near a bump
     - 22.58
     - 0.01
     - 0.00
   * - V8, M8 and V7
     - 12.38
     - 5.00
     - 0.22
   * - M7
     - 0.00
     - 0.00
     - 0.30
   * - V6 onto the lane pins
     - 0.97
     - 0.64
     - 1.31
   * - M6 lane pins
     - 10.23
     - 2.80
     - 6.38
   * - Path total, rebuilt
     - 46.17
     - 8.45
     - 8.22

On VDD the largest part left is the M8 straps between the worst lane pin of ``u_lane0`` (at its west end, 14.5 um from the nearest bump column) and the bump; on VSS it is the run along the lanes' 0.288 um M6 pins. The spine's own cells see at most 4.3 mV. The whole deck on the top's GDS was not run; sign-off's DRC sampled 108 of its 540 windows and passed in T6.
