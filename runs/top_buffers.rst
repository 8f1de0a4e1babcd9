Buffers of the top's global-route repair
=========================================

In run M1 the top's global-route stage grew the top from 10,248 cells to 12,844. It added 2,718 buffers and removed 123. Run U1 counted them by net class, traced each class to what asked for it, and ran stages 5 to 8 of the top again from M1's detailed placement with the fixes below. Both runs have the outline of commit 422621f, and no fix depends on it.

Counting
--------

``flow/top_buffer_classes.tcl`` compares the DEF of a stage with that of the stage before. For each buffer or inverter that is new, it follows the nets through buffers and unnamed logic (up to eight gates) to the nearest ports, lane pins and named top cells on both sides, and gives the buffer one class. Clock pins decide first. Loads or drivers that are all test controls, all resets or all scan pins decide next, then a reset driver (the bypass mixes ``rst_n`` with ``test_mode``), then the unit at either end (BIST, ring, descriptor, ingress), and the rest is "other". The kind comes from the name that repair gives the instance. You run it from the project's root:

.. code-block:: sh

   BUFFER_BASE_DEF=build/top/5_cts.def BUFFER_DEF=build/top/6_groute.def \
   BUFFER_LANE_LEF=build/top/views/chk_lane.lef BUFFER_LIST=build/top/6_groute_buffers.txt \
   openroad -exit -no_splash flow/top_buffer_classes.tcl

Buffers that global route added, by class. "Cures" are the slew, length and wire buffers of the design repair, "setup" those of setup repair.

.. list-table::
   :header-rows: 1

   * - Class
     - M1 cures
     - M1 setup
     - M1 hold
     - M1 total
     - U1 hold
     - U1 total
   * - ingress
     - 513
     - 4
     - 83
     - 600
     - 0
     - 0
   * - descriptor
     - 232
     - 11
     - 446
     - 689
     - 18
     - 18
   * - ring
     - 422
     - 0
     - 34
     - 456
     - 1
     - 1
   * - scan
     - 384
     - 13
     - 68
     - 465
     - 82
     - 82
   * - BIST
     - 112
     - 9
     - 168
     - 289
     - 69
     - 69
   * - reset
     - 43
     - 2
     - 0
     - 46
     - 0
     - 0
   * - test controls
     - 25
     - 1
     - 0
     - 26
     - 0
     - 0
   * - clock
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - other
     - 121
     - 26
     - 0
     - 147
     - 0
     - 0
   * - all
     - 1,852
     - 66
     - 799
     - 2,718
     - 170
     - 170

In M1, 428 of the ingress buffers lay on nets of the north ports, which cross the lanes on M7, 516 of the descriptor, 218 of the ring and 205 of the BIST buffers on nets of the lanes' pins, and 289 of the scan buffers on nets of the west ports, which run along the spine. The reset row holds one inverter of a rebuilt cone.

Causes and fixes
----------------

The crosstalk cures of the layout tool caused 1,852 of M1's buffers. Before repair the routed estimates met every slew, capacitance and fanout limit, with the worst slew at 223 ps against the kit's 320 ps. Repair still buffered 1,893 nets into and over the lanes, resets and long nets against crosstalk, which no sign-off limit asks for, and setup fell from -5.4 ps to -285 ps before timing repair took it back by resizing 1,814 cells. The tool's hook file now turns the cures off (``tools/layout_hooks.tcl``, read by stages 3, 5 and 6). Without them, the design repair of U1 added no buffer, and stages 5 and 6 now stop on any slew, capacitance or fanout violation.

Hold repair caused most of M1's 799 hold buffers by padding ends that already met its 10 ps margin. On M1's clock-tree database with the cures off it added 963 buffers, and 115 reached the same worst slack of +10.0 ps without the padding. The hook file gives hold repair the option that ends it.

The setup margin caused the setup buffers. At a margin of 25 ps, setup repair on U1's routed estimates added 180 buffers and removed 87, and at none it added no buffer and still ended at +31.2 ps. The detailed route repairs setup again on extracted wires with the full margin. Those wires read 13.8 ps better than the routed estimates in U1 and 16.2 ps worse in M1, where the route stage closed the gap by resizing alone. Global route now repairs setup only to 0 (``groute_setup_margin``).

The layout constraints held the reset bypass to the functional bound. With ``test_mode`` free, ``rst_n`` and ``ring_rst_n`` reach every register through the bypass under the 889 ps bound that the functional mode sets for the first synchronizer stage. Eight of M1's ten worst paths at global route started at ``rst_n``. Only the shift mode times the bypass, with 5 ns less its 2 ns input budget and the 27 ps setup uncertainty, so the layout constraints now give the bypass 2,973 ps and keep 889 ps to each first stage. That took the reset and test-control buffers of an intermediate U1 run from 72 to 10.

The remaining 170 hold buffers are needed by the clock tree as it stands. The 82 scan buffers sit between a flop's output and the next flop's scan input, with no logic between, where the two registers hang on different leaves (342 to 374 ps at global route). The 69 BIST buffers sit behind the lanes' ``bist_fail`` and ``bist_done`` outputs, and the 18 descriptor buffers at the skid registers that take ``desc_tdata``. ``u_lane0/clk`` sees the clock at 59.0 ps at FF and the lane's view gives 133.9 ps to ``bist_fail[5]``, while ``u_bist_seq.fail[5]`` sees it at 222.0 ps behind its clock gate, which left hold at -25.7 ps before repair.

Without the cures, setup repair at the clock tree of an intermediate U1 run took the lone buffers off ``s0_axis_tlast`` and ``s3_axis_tvalid``, and sign-off wants a buffer at every port that switches. The hook file keeps port buffers. All 554 ports of U1 have a lone buffer after the clock tree, at global route and in the final layout.

Results
-------

Setup at SS and hold at FF as the flow times them, on routed estimates up to global route and on extracted wires after the detailed route. "Electrical" counts slew, capacitance and fanout violations (M1's database counted by U1's check).

.. list-table::
   :header-rows: 1

   * - Stage
     - M1 cells
     - M1 setup, hold (ps)
     - U1 cells
     - U1 setup, hold (ps)
   * - clock tree
     - 10,248 (7.8% SLVT)
     - +32.1, +10.0
     - 9,622 (7.3% SLVT)
     - +27.7, +10.2
   * - global route, before repair
     - 10,248
     - -5.4, -19.6
     - 9,622
     - -40.7, -25.7
   * - global route
     - 12,844 (15.9% SLVT)
     - +28.3, +10.0
     - 9,792 (7.2% SLVT)
     - +31.2, +10.0
   * - global route, electrical
     - 0, 0, 0 (worst slew 140 ps)
     -
     - 0, 0, 0 (worst slew 226 ps)
     -
   * - detailed route
     - 13,093 (15.6% SLVT)
     - +26.5, +12.2
     - 10,138 (6.9% SLVT)
     - +44.7, +12.3

Both runs route with no overflow, no router violations and no antenna violations. U1's lines from the stage logs:

.. code-block:: text

   limits: 6_groute_before_repair 0 slew, 0 capacitance, 0 fanout violations
   timing: 6_groute setup slack 31.2 ps (WNS 0.0, TNS 0.0), hold slack 10.0 ps
   cells: 6_groute 9792 cells, 7.2% of them SLVT
   limits: 6_groute 0 slew, 0 capacitance, 0 fanout violations
   buffers: 170 added, 0 removed, 0 other cells added
   timing: 7_route setup slack 44.7 ps (WNS 0.0, TNS 0.0), hold slack 12.3 ps
   cells: 7_route 10138 cells, 6.9% of them SLVT

The top's cells without taps cover 1,377 um2 in U1's final layout against 1,643 um2 in M1's.

The detailed route still pads hold. Global route's hold of +10.0 ps read +2.8 ps on extracted wires, and the route stage then added 346 hold buffers where M1's added 249. With the hook file's hold option in that stage too, it added 11 and ended at +45.0 ps and +10.2 ps with 9,803 cells. A run from M1's floorplan with the hook file in placement as well (U1p) reached 8,362 cells after placement against M1's 10,296, added 99 buffers at global route, and ended the detailed route at 8,554 cells (1,272 um2), +59.4 ps and +10.1 ps, with no router or antenna violations.

Open
----

No sign-off or flat timing was run on U1, so its figures are the flow's own. In run T4 sign-off read the flow's hold and 20.7 ps more setup. The count was seen to fail on an empty earlier DEF and on a missing DEF, the electrical check on a global route of U1 under a 100 ps slew limit (2,543 violations), and the global-route stage on a missing hook file. Setup at global route now has no margin, so the detailed route's repair on extracted wires carries it. The classes rest on names and on the nearest ends, so a buffer on a net that mixes units takes the first unit in the order above. The lane's own flow has the same repair settings and was not examined.
