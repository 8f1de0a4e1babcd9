Integration notes
=================

``chk_top`` is the chunker as one hard block: four copies of the lane partition ``chk_lane`` about a central spine that holds the ingress and descriptor paths, the arbiter, the BIST sequencer, the reset synchronisers and the root of the register ring. These notes are for you if you place it in the offload chip. The ports and registers are given in the Newtown-CHK interface and the function in the Newtown-CHK specification.

Every figure below names the run that produced it. Run M6 is the ``make signoff`` of release 1.2 from a clean checkout (commit f805b25), run M4 that of release 1.1 (commit a427464) and run M2 that of release 1.0 (commit ece2d2a); runs marked M1 had the outline before the present one. Figures of release 1.0 runs describe layouts without the spare cells.

Views
-----

``make handoff`` builds every view of both levels into ``build/handoff/`` and reads each of them back once. It needs both levels' sign-off runs (``make signoff``), because the timing views and the parasitics that it gives are those of sign-off's extraction. ``build/handoff/manifest.csv`` lists each view with its level, corner or mode, size, MD5 sum, run and commit. The run is the name that you give in ``HANDOFF_RUN`` (``local`` without it), and the commit is that of the checkout, marked ``+dirty`` when the tree holds changes.

.. list-table::
   :header-rows: 1

   * - View
     - Lane (``chk_lane``)
     - Top (``chk_top``), the strip with its four lanes
   * - Layout
     - ``chk_lane.gds``
     - ``chk_top.gds``, with the routed lane's layout merged into each ``chk_lane`` cell
   * - Abstract
     - ``chk_lane.lef``, M1 to M6 blocked
     - ``chk_top.lef``, every routing layer (M1 to M9) blocked
   * - Timing views
     - ``chk_lane_{SS,TT,FF}.lib``
     - ``chk_top_{SS,TT,FF}.lib``
   * - Netlist, with scan, without taps and fill
     - ``chk_lane.v``
     - ``chk_top.v``, and ``chk_strip.v`` with the lane's module ahead of it
   * - Parasitics
     - ``chk_lane_{SS,TT,FF}.spef``
     - ``chk_top_{SS,TT,FF}.spef``, the lanes as blocks
   * - Constraints, as sign-off reads them
     - ``chk_lane_{func,bist,shift}.sdc``
     - ``chk_top_{func,bist,shift}.sdc``
   * - Scan report
     - ``chk_lane_scan.txt``
     - ``chk_top_scan.txt``

Each timing view is written in a session of its own, with one corner loaded, from the routed database and sign-off's extraction of the level (the lane's from the lane's, the strip's from the top's with the lanes' views). With several corners loaded every view would take the slow corner's clock-to-output. The constraints are the functional mode's without ``set_driving_cell``, since a driving cell on the clock port would count its delay into every arc. The strip's view of a corner is made with the lanes' views of the same corner.

A view is timed with the derates of the level that reads it on its delay arcs (clock to output, input to output) and on none of its checks (setup, hold, pulse width, period). The views therefore carry no derate on their delay arcs and their own level's derates in their checks, so that every part of a path is derated exactly once. Each view session writes its view a second time without derates and stops if a delay table differs between the two, or if no check table does. The lane's session also stops if an output port is reached from a memory, because the top would then derate the memory's delay by less than its 10%. The top's constraints give the lanes' views a derate of 10% early and late, as the memories' typical-only views have, because a view reads up to 2.5% of an arc away from the lane's cells at its pins (Flat timing); time the strip's views with the same 10%.

The three parasitics files of a level are sign-off's one extraction with the kit's single set of rules, the one that the timing views were made from. The layout flow's own extraction, which the top's layout reads through the lanes' layout views, differs from it by a few percent: on the lane of release 1.4 it has 5.4% more capacitance in all and 1.5% less resistance.

The constraints source the sign-off helper that gives ``at_mean_arrival``, so they need it beside them. Scan needs no constraints of its own, because the scan ports are constrained in every mode.

The read-back opens both layouts in KLayout and checks that each ``chk_lane`` cell of the top holds the lane's own instances and shapes. A timing session reads both abstracts and the timing views of every corner, compares each level's pins between them, and links ``chk_top.v`` with the lanes as their abstract and views. Two more sessions link ``chk_lane.v`` and ``chk_strip.v`` and read each level's parasitics and constraints. A missing or empty view, or one that a reader refuses, fails ``make handoff``.

Outline and ports
-----------------

The strip lies east to west, with the host DMA to the north and the fingerprint cluster to the south. The outline is 440.424 x 112.32 um, a width over height of 3.921, with the lanes as two mirrored pairs on either side of the spine (specification, Floorplan). ``chk_top.lef`` gives the same outline.

Each group of ports takes the free slots nearest its centre, in the order below (flow/top_pins.tcl). The centre is the middle of the edge for the south edge, the west edge (the spine) and ``clk`` with ``rst_n``, and the middle of its lanes' ingress pins for each pair of streams, so that a stream enters right over the lane that takes it. Within a group the ports follow in the order of their names, and each scan chain's ``scan_in`` and ``scan_out`` stand together. Take the exact positions from ``chk_top.lef``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Count
     - Layers
   * - North, west to east
     - ``s0_axis_*``, ``s2_axis_*``, ``clk``, ``rst_n``, ``s1_axis_*``, ``s3_axis_*``
     - 302
     - M7 on every third track over the lanes, M5 and M7 over the channel; no pin crosses an edge of the router's 0.57 um gcells
   * - South
     - ``m_axis_*``
     - 66
     - M5 and M7 on every third track, as on the north edge
   * - West, north to south
     - chains 0 to 19 (lanes 0 and 1), ``ring_clk``, ``ring_rst_n``, ``ring_req_*``, ``ring_rsp_*``, ``test_mode``, ``mbist_mode``, ``scan_en``, chains 40 to 47 (the top), chains 20 to 39 (lanes 2 and 3)
     - 186
     - M4 and M6 on every track, on the 5.4 um of the spine's edge that no lane covers

The streams of the west lanes (0 and 2) enter over those lanes, and those of the east lanes (1 and 3) over theirs. In release 1.3 (run T45) ``s0_axis_*`` and ``s2_axis_*`` span 153.2 to 194.5 um from the west edge, ``clk`` and ``rst_n`` stand at 220.2 um, and ``s1_axis_*`` and ``s3_axis_*`` span 246.0 to 287.1 um. Up to release 1.2 all north ports stood together at 188.4 to 250.4 um.

``sN_axis_tready`` depends on ``sN_axis_tlast`` in the same cycle (the file-end throttle). The DMA must not make ``tlast`` depend on ``tready``.

The top's port budgets are given below from constraints/chk_top_func.sdc, constraints/chk_top_bist.sdc and constraints/chk_top_shift.sdc. The outside figure is the time that your logic may take between its register and the port, counted from the mean clock arrival at the top's registers. Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output loaded with 10 fF, and the hold budget is 0 ps outside on every clocked port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Outside, func and bist
     - Outside, shift
   * - ``sN_axis_tdata``, ``sN_axis_tkeep``, ``sN_axis_tlast``, ``sN_axis_tvalid``
     - in
     - ``clk``
     - 320 ps
     - 2,000 ps
   * - ``sN_axis_tready``
     - out
     - ``clk``
     - 320 ps
     - 2,000 ps
   * - ``m_axis_tready``
     - in
     - ``clk``
     - 400 ps
     - 2,000 ps
   * - ``m_axis_tdata``, ``m_axis_tvalid``
     - out
     - ``clk``
     - 400 ps
     - 2,000 ps
   * - ``ring_req_valid``, ``ring_req_write``, ``ring_req_addr``, ``ring_req_wdata``
     - in
     - ``ring_clk``
     - 5,000 ps
     - 2,000 ps
   * - ``ring_req_ready``, ``ring_rsp_*``
     - out
     - ``ring_clk``
     - 5,000 ps
     - 2,000 ps
   * - ``rst_n``, ``ring_rst_n``
     - in
     - asynchronous, and ``clk`` or ``ring_clk`` in shift
     - none, but the wire to its synchroniser's first stage is bounded at 889 ps
     - 2,000 ps
   * - ``scan_in``, ``scan_out`` of chains 9, 19, 29, 39 and 47
     - in, out
     - ``ring_clk``
     - 200 ps
     - 2,000 ps
   * - ``scan_in``, ``scan_out`` of the other chains
     - in, out
     - ``clk``
     - 200 ps
     - 2,000 ps
   * - ``test_mode``, ``mbist_mode``, ``scan_en``
     - in
     - none, constant in each mode
     - none
     - none

Supplies
--------

The supplies are VDD and VSS. The top's grid runs from the M1 rails to M9, and M8 and M9 carry nothing but the supplies (specification, Power). The supply pins are the top's M9 shapes: 2 um straps 1.125 um apart, eight to a bump pitch across the whole strip, and a 16 um pad under each bump that joins three straps of its net.

The drop analysis of run I3 assumed the bumps below, on a 50 um pitch, with each net fed at nine points of each of its pads (Static drop of the top, The new grid). The columns stand about the middle of the strip, and the two nets take turns every 25 um down a column. Coordinates count from the strip's south-west corner. flow/top_pdn.tcl draws the pads and writes the feed points to ``power_sources.toml`` in the top's build folder. Place your bumps on these pads. If your bump pitch or positions differ, the top's drop must be analysed again.

.. list-table::
   :header-rows: 1

   * - Net
     - Bumps
     - Columns, x (um)
     - Rows, y (um)
   * - VDD
     - 18
     - 19.35 + 50k, k = 0 to 8
     - 17.85, 67.85
   * - VSS
     - 18
     - 19.35 + 50k, k = 0 to 8
     - 42.85, 92.85

The static drop is budgeted per rail at 2.0% in the top and 0.5% in each lane, at the 0.7 V that sign-off analyses (specification, Power). Every drop and power figure rests on the memories' typical views and is an estimate (see Memories).

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
     - Run
   * - Drop of the top on the floorplan of the present outline, sign-off's solver, lanes at 47.6 mW
     - 1.23%
     - 1.14%
     - I3
   * - Drop of a lane of the present outline, routed, sign-off's ``ir`` check
     - 0.44%
     - 0.38%
     - O12
   * - Drop of the routed top with its four lanes, sign-off
     - 1.26%
     - 1.18%
     - T6, M2
   * - Drop of the routed lane, sign-off
     - 0.44%
     - 0.38%
     - L8, M2
   * - Power of the strip at the sustained workload, sign-off (estimate)
     - 197.3 mW, 48.1 mW a lane, 31.9 mW of it in the memories
     -
     - T6, L8

Run I3 took the top's own cells, about 5 mW, without placing them.

In a lane the drop peaks at the ends of the rows beside the gear memories. There a row's rails reach only the first M5 strap past the memory's keep-out, so a cluster of strong buffers at a row end draws the rail down. From release 1.6 the layout moves buffers and inverters of drive 4 and more off those rail ends, before the clock tree is timed and before global route's repair. Without the moves, the gated netlist's placements reached 0.50 to 0.58% (runs L19, Q1 to Q3), and with them 0.39 to 0.44% (Q4 to Q6, L20). A fix that adds strong cells beside a memory should be followed by sign-off's ``ir`` check.

Clocks, resets and test controls
--------------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Func and bist
     - Shift
     - Enters
   * - ``clk``
     - 1.125 GHz (0.889 ns)
     - 5 ns
     - at the middle of the north edge, with its root buffer at the middle of the spine
   * - ``ring_clk``
     - 100 MHz (10 ns), asynchronous to ``clk``
     - 5 ns
     - on the west edge, and runs along the spine

Both resets are active low and asynchronous at the ports, and the top synchronises each with two flops on its own clock (specification, Clocks and Resets). Each must stay asserted for its minimum length, and they may be released in either order:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 64 ``clk`` cycles and 4 ``ring_clk`` cycles
     - the core domain, but not the gear tables
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles and 16 ``clk`` cycles
     - the ring domain

The test controls are static in each mode (specification, Test controls):

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``mbist_mode``
     - ``scan_en``
   * - func
     - 0
     - 0
     - 0
   * - bist
     - 0
     - 1
     - 0
   * - shift
     - 1
     - 0
     - 1

To change the mode:

1. Assert both resets.
2. Set the test controls of the new mode.
3. Hold each reset for its minimum length with both clocks running, then release it.

To leave shift, the bypassed resets must first clear every flop, the synchronisers included:

1. Assert both resets.
2. Lower ``scan_en`` and give each clock at least four edges with ``test_mode`` still high.
3. Lower ``test_mode``.
4. Hold each reset for its minimum length, then release it.

Until the resets end, no port accepts a transfer and no response or register write appears.

Clock gates
-----------

From release 1.6 the FIFO memory's two clock pins and 371 flops of each lane, and 645 flops of the top, are clocked through gates (specification, Clocks, which lists each gate with its enable). Every gate is the kit's ``ICGx1_ASAP7_75t_L`` inside ``chk_clock_gate``, and the new gates take ``scan_en`` as their test enable, so in shift every gate is open and the chains see every flop. In capture the gates follow their enables, as the flops' own load enables do.

The layout treats the gates as follows:

- Global placement puts the gated registers on the gate's own clock while it runs and back behind their gates after it, so that each register stands by the logic it serves. Each gate is then moved to the centroid of what it clocks.
- The tree builder builds each gated subtree through its gate. In the lane, the stage that hangs the memories' clock pins on the register tree keeps a gated pin on its gate: the gate takes the input of the buffer that drives the nearest leaf, and a copy of that leaf beside the gate drives the pin. A check at the end of the tree stage and in the final stage fails where a pin or register that was gated before the stage ends on the ungated clock.
- Each level's log reports the insertion delay and skew at the memories and at the gated and ungated registers at SS and FF, the largest clock slew of the tree at each corner, the worst enable paths into the gates and, in the lane, the FIFO's read data into the output register at SS (files ``*_gates.txt`` and ``*_fifo_read.txt`` of each build).

An integrator who adds a gate must make its enable the OR of every condition that loads its group, reset and clear included, because the flops take reset only through D. ``make check-gates`` holds every gate of the RTL shut in turn and fails where no test notices, and ``make sim-gates`` runs the gate bench (tests/gates).

Bring-up
--------

After reset the gear tables hold no defined contents. Software writes all 256 entries, best with the broadcast address 15, two ring writes an entry (``GEAR_STAGE``, then ``GEAR[i]``), then sets the sizes and masks if the defaults (2,048, 8,192 and 65,536 bytes) do not suit. A write of a value below 64 to ``MIN_SIZE`` or ``MAX_SIZE`` is refused with ``error`` and leaves the register as it was (Newtown-CHK interface, Register ring), because smaller sizes lose the latency bound of 16 cycles and the rate of 8 bytes a cycle. Release 1.3 and earlier refused only values below 9.

Port budgets
------------

The lane is signed off once, alone, and its four copies are placed under the top as they are. Each copy must therefore meet one set of port budgets, given below from constraints/chk_lane_func.sdc, constraints/chk_lane_bist.sdc and constraints/chk_lane_shift.sdc, which the lane's sign-off configuration repeats. A budget counts from the mean clock arrival at the lane's registers. The outside figure is the time that the top may take between its register and the lane's pin (the input or output delay), and the inside figure is what is left of the period for the lane, including the 27 ps setup uncertainty and the setup time of the capturing register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Outside the lane
     - Inside the lane
     - Driver or load
     - Modes
   * - ``in_tdata[63:0]``, ``in_tkeep[7:0]``, ``in_tlast``, ``in_tvalid``, ``desc_tready``, ``bist_start``, ``rst_n``
     - in
     - ``clk``, 889 ps
     - 700 ps
     - 189 ps
     - ``BUFx4_ASAP7_75t_L``
     - func, bist
   * - ``in_tready``, ``desc_tdata[63:0]``, ``desc_tvalid``, ``bist_done``, ``bist_fail[8:0]``
     - out
     - ``clk``, 889 ps
     - 700 ps
     - 189 ps
     - 10 fF
     - func, bist
   * - ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[15:0]``
     - in
     - ``ring_clk``, 10 ns
     - 5,000 ps
     - 5,000 ps
     - ``BUFx4_ASAP7_75t_L``
     - func, bist
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - out
     - ``ring_clk``, 10 ns
     - 5,000 ps
     - 5,000 ps
     - 10 fF
     - func, bist
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - ``clk``, 889 ps
     - 200 ps
     - 689 ps
     - ``BUFx4_ASAP7_75t_L``, 10 fF
     - func, bist
   * - ``scan_in[9]``, ``scan_out[9]``
     - in, out
     - ``ring_clk``, 10 ns
     - 200 ps
     - 9,800 ps
     - ``BUFx4_ASAP7_75t_L``, 10 fF
     - func, bist
   * - every data, reset and scan port above
     - in, out
     - ``clk`` or ``ring_clk``, both 5 ns
     - 2,000 ps
     - 3,000 ps
     - ``BUFx4_ASAP7_75t_L``, 10 fF
     - shift
   * - ``test_mode``, ``mbist_mode``, ``scan_en``
     - in
     - none, constant in each mode
     - none
     - none
     - ``BUFx4_ASAP7_75t_L``
     - every mode
   * - ``clk``, ``ring_clk``
     - in
     - the clocks themselves
     - none
     - none
     - ``BUFx4_ASAP7_75t_L``
     - every mode

The hold budget is 0 ps outside on every port in every mode. It assumes no clock-to-output delay at the top's registers, so each copy holds on its own wherever it is placed.

Most of the core clock's period goes to the top because every lane input is registered at the lane's edge and every output comes from a register. Inside the lane a port path is only an input buffer, the hold buffers and the register's setup, or a register's clock-to-output and an output buffer, which leaves 700 ps on each side for the top's register, its logic and the wire along the spine to the lane's port window. The ring runs at 10 ns with a register at each station, so its period is shared evenly. The scan ports carry data only in shift, and in func and bist their 200 ps outside keeps them timed while leaving most of the period for the run from a chain's last flop, anywhere in the lane, to the spine edge. In shift both clocks run at 5 ns and every port has 2.0 ns outside each way, as the top's scan ports do. The test controls have no budget, because they are held constant in each mode and change only while both resets are asserted.

Flat timing
-----------

Flat timing times the strip as one design, with the lane's netlist in each of its four places, so that every path between the levels is timed as it is rather than against a budget. ``make top-flat-timing`` runs it after both sign-off runs and reads:

- the final netlists of both levels from their sign-off folders (``layout/final.v``),
- the top's parasitics, then the lane's parasitics once for each copy under its instance name (``read_spef -path u_lane0`` and so on), from each level's ``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef``,
- the top's constraints of each mode, constraints/chk_top_func.sdc, constraints/chk_top_bist.sdc and constraints/chk_top_shift.sdc.

Every mode is timed for setup and hold at SS, TT and FF. Each mode and corner has a session of its own that loads only that corner's cell views and that corner's parasitics file of each level, because a session with several corners mixes their clock latencies. There are nine sessions, run one after another on ``FLAT_THREADS`` threads each (4 unless you set it). On 2 threads a session takes about two minutes and the whole run about 18 minutes, in under 1.4 GB. The reports go to ``FLAT_REPORTS`` (``build/top/flat/`` unless you set it): ``tables.txt`` holds a table for each copy and one for the strip, with every mode and corner, and each session leaves its log, its annotation report, the strip's worst setup and hold paths (``MODE_CORNER.setup.txt`` and ``MODE_CORNER.hold.txt``) the worst path of each kind in each copy (``MODE_CORNER.copies.txt``) and, at SS, the worst path to each spare place (``MODE_SS.places.txt``).

The kit's extraction rules have a single process corner, so sign-off extracts each level once and the three parasitics files of a level can be equal. The run compares them by checksum and states for each level, in its log and at the head of ``tables.txt``, whether they differ. For releases 1.0 and 1.1 they are equal byte for byte at both levels, so the corners differ only in the cells' views, and the flat figures contain no corner-specific wire model.

The order of the parasitics matters. Every net that crosses a lane pin is split between the two extractions. Read after the top's, the lane's part is joined to the top's at the pin. Read before it, one part replaces the other, and the wire beyond the pin on the side away from the driver is lost, on the lanes' clock nets too.

The run fails when:

- a session reads parasitics other than its corner's own files, or reads the lanes' before the top's,
- a driver or a load of any net that reaches a load has no parasitics (the open outputs of the spare and revision cells are counted apart),
- a register of a copy has no clock, a copy has fewer timed endpoints than registers, or the four copies have different counts of timed endpoints,
- a slack in the tables is missing or negative, for setup or hold at any corner,
- a spare place has no register that matches its pattern, no timed path to its registers, or a negative setup slack at SS.
- the top's own sign-off reads any endpoint more than 2 ps more optimistic than the flat run, in any mode, corner and class of path, or an endpoint is timed on one side only, or the two count the port budgets from different registers.

The flat run and the top's own sign-off count the port budgets from the same register, the one nearest the mean clock arrival over the top's own registers, because no session that reads the lanes' views can see the lanes' registers. The run stops each lane's clocks at their first cells while it reads the constraints, so that the helper that picks the register sees the top's registers alone, and it reads the sequential views that sign-off's timer reads. The mean over the top's own registers lies 10.6 ps (FF) to 18.8 ps (SS) after the mean over the whole strip in release 1.4's layout, so time the strip's ports against the register that the top's sign-off names (``effective.sdc`` of each mode and corner). The lanes' views that the top's sign-off and the hand-off read are written from the lane's sign-off extraction. At the lanes' pins a view still reads up to 2.5% of an arc away from the lanes' cells (3.8 ps on release 1.5's layout, run F11), because it lumps the clock pin's net into one load and splits each boundary net at the pin, so the top's constraints give the lanes' views the doubled derate of the memories' typical-only views (0.90 early, 1.10 late). With it the top's own sign-off reads no endpoint more optimistic than the flat run by more than 2 ps (run F12, runs/flat_timing.rst). When you time the strip by its views, give the strip's and the lanes' views that derate too.

For each copy the run gives the worst slack of the paths through its pins (from or to the top, the strip's ports or another copy) and of the paths wholly inside it. For the strip it gives the worst slack at the top's own registers and at the strip's output ports. Run F5, part of run M6, read the netlists and parasitics that sign-off wrote for release 1.2 (``build/signoff/chk_lane`` and ``build/signoff/chk_top``) and each mode's constraints of the top. The four copies meet the same budgets at every corner:

.. list-table::
   :header-rows: 1

   * - Functional mode, run F5, setup (ps)
     - SS, through the pins
     - SS, inside
     - TT, through the pins
     - TT, inside
     - FF, through the pins
     - FF, inside
   * - ``u_lane0``
     - +184.1
     - +73.2
     - +317.2
     - +293.2
     - +392.2
     - +320.3
   * - ``u_lane1``
     - +126.5
     - +73.2
     - +269.3
     - +293.2
     - +352.1
     - +320.3
   * - ``u_lane2``
     - +174.5
     - +73.2
     - +311.0
     - +293.2
     - +389.1
     - +320.3
   * - ``u_lane3``
     - +137.8
     - +73.2
     - +287.2
     - +293.2
     - +368.9
     - +320.3
   * - top's own registers
     - +54.2
     -
     - +224.7
     -
     - +270.4
     -
   * - strip's output ports
     - +72.8
     -
     - +111.8
     -
     - +132.6
     -

.. list-table::
   :header-rows: 1

   * - Functional mode, run F5, hold (ps)
     - SS, through the pins
     - SS, inside
     - TT, through the pins
     - TT, inside
     - FF, through the pins
     - FF, inside
   * - ``u_lane0``
     - +57.9
     - +29.9
     - +38.8
     - +17.2
     - +28.0
     - +9.3
   * - ``u_lane1``
     - +57.1
     - +29.9
     - +37.9
     - +17.2
     - +28.2
     - +9.3
   * - ``u_lane2``
     - +55.8
     - +29.9
     - +36.4
     - +17.2
     - +27.4
     - +9.3
   * - ``u_lane3``
     - +44.2
     - +29.9
     - +32.4
     - +17.2
     - +25.7
     - +9.3
   * - top's own registers
     - +11.9
     -
     - +7.7
     -
     - +4.7
     -
   * - strip's output ports
     - +95.0
     -
     - +67.0
     -
     - +50.9
     -

At every corner the bist mode gives setup figures within 0.4 ps of these, the shift mode more than 800 ps of setup, and both modes hold figures no lower than these. Setup binds at SS and hold at FF. The strip's worst setup at SS, +54.2 ps, lies at the top's own registers, as at the top's own sign-off, and the worst inside each lane copy is +73.2 ps. At FF the top's own registers have +4.7 ps of hold in the flat run against +9.5 ps at the top's sign-off, which reads the lanes' timing views; that difference is what the flat run is there to show, and it leaves less hold margin at the top than its sign-off suggests. Run F1, on the layout of run M1, found that the flat run had read the lanes' parasitics before the top's and so lost the wire beyond every lane pin; it now reads the top's first and fails on any unannotated net that drives a load.

A fix made from spare cells must meet timing with LVT gates (Spare cells and revision in the specification). In every mode the SS sessions therefore also give the worst setup slack of the paths that end at the registers of the resolve loop and the ring station of each copy, and of the arbiter, the ring station and the ring root of the top. From these you can tell whether a foreseen fix at a place has room for two more LVT gates and the wire from its spare group. Each place is found by the names of its registers in the flat design, and in func and bist the four copies gave the same figures in run F5:

.. list-table::
   :header-rows: 1

   * - Place, run F5, setup at SS (ps)
     - Registers (instance names)
     - Registers
     - func
     - bist
     - shift
   * - Resolve loop, each copy
     - ``u_laneN/u_resolve*``
     - 182
     - +110.8
     - +110.8
     - +4221.8
   * - Ring station, each copy
     - ``u_laneN/u_station*``
     - 121
     - +141.1
     - +141.1
     - +2604.4 to +2693.8
   * - Arbiter
     - ``u_arbiter*``
     - 136
     - +138.0
     - +138.3
     - +2263.5
   * - Ring station of the top
     - ``u_station*``
     - 121
     - +337.5
     - +337.5
     - +2393.5
   * - Ring root
     - ``u_ring_root*``
     - 104
     - +4484.6
     - +4484.6
     - +2484.6

The run judges these slacks against 0 ps only. The room that a fix needs depends on the fix, so the figures are there for you to weigh, not a budget.

Scan
----

Every flop of both levels is a scan flop, and each chain stays inside one level and one clock. There are 48 chains: ``scan_in[10l+c]`` to ``scan_out[10l+c]`` is chain c of lane l (c = 9 on ``ring_clk``, the others on ``clk``), and chains 40 to 47 are the top's (47 on ``ring_clk``). ``make scan-report``, which ``make handoff`` also runs, traces the chains of each level in its final layout from each ``scan_in`` port to its ``scan_out`` port, through buffers and inverters and, at the top, through the lanes' own chains as the lane's report gives them. The report lists every chain with its clock, length and ports, and counts the flops that no chain reaches in the groups below. It fails when a chain is broken, mixes clocks or ends on a synchroniser's first stage, and when a flop is on no chain and in no group.

.. list-table::
   :header-rows: 1

   * - Group that may stay off the chains
     - Flops (instance name)
     - Reason
   * - Reset synchronisers
     - ``*_reset.u_sync.*``
     - They drive a reset, which shifting them would pulse where no test bypass holds it.
   * - Synchroniser first stages
     - ``*_sync.stage1*``
     - They sample another clock's signal and can go metastable.

From the final layout of release 1.2 (run H5, ``make handoff`` after run M6), as from that of release 1.1 (run H3), every flop is on a chain, the spare flops among them:

.. list-table::
   :header-rows: 1

   * - Level
     - Flops
     - On chains
     - On no chain
     - Chains on ``clk``
     - Chains on ``ring_clk``
   * - Lane
     - 2,882, 16 of them spare
     - 2,882
     - 0
     - 9 of 308 or 309
     - 1 of 104
   * - Top, its own flops
     - 1,749, 10 of them spare
     - 1,749
     - 0
     - 7 of 222 or 223
     - 1 of 193
   * - Strip, with four lanes
     - 13,277
     - 13,277
     - 0
     - 43, 36 of them through the lanes
     - 5, 4 of them through the lanes

``make check-scan`` then shifts through all 48 chains of the final netlists and leaves test mode under both resets: 366 items passed in runs M4 and M6.

The three synchroniser first stages of each lane and the three of the top are on chains, and none ends one. The top's two reset synchronisers (four flops) are on chains too, because ``test_mode`` takes the resets past them while the chains shift.

BIST
----

To run memory BIST, you set ``mbist_mode`` to 1 with ``test_mode`` and ``scan_en`` at 0 while both resets are asserted, and release each reset after its minimum length. Then you start it with a ring write of 1 to ``BIST_CTRL``, which runs March C- on all 36 macros at once, and read ``BIST_STATUS`` until ``done`` is set. ``BIST_FAIL_LO`` and ``BIST_FAIL_HI`` then hold one fail bit for each macro, and ``BIST_CYCLES`` the length of the run. While ``mbist_mode`` is 1 no stream takes a beat, and a second start before the end is refused with ``error``. BIST leaves zeros in the gear tables, so you must write them again before traffic (see Bring-up).

``make check-bist`` runs this sequence in the simulator on the final netlists of both levels, the top's netlist with the lane's netlist in each of its four places, with cell models written from the kit's Liberty files and the memories' own simulation models. It makes 37 runs, at most four at once: one without a fault, and one for each macro in turn with a read bit stuck at 1 through the models' fault hook. A run passes when every fail bit read through the ring is as expected, the fault hook has matched exactly one macro, ``BIST_STATUS`` shows ``fail`` only for a fault, and ``BIST_CYCLES`` is at most 4,000 and equal to the count between ``bist_start`` and the last ``bist_done`` at the lane ports. A missing result line, a simulator error or a run longer than ``BIST_GL_SECONDS`` (300 s) fails the target. The netlists are taken from ``BIST_GL_LANE_NETLIST`` and ``BIST_GL_TOP_NETLIST``, whose defaults are the netlists that sign-off writes under ``build/signoff/``, and each run leaves its log in ``build/checks/bist_gl/``.

``make check-bist-sample`` runs four of them: no fault, gear macro 1 of lane 0, the FIFO of lane 2 and gear macro 6 of lane 3. CI runs this sample on the placed netlists, because it stops before routing. ``make check-bist-selftest`` runs a fault at a misspelt instance and a fault with a wrong fail bit, and passes only if both runs fail for those reasons.

The simulation has no cell or wire delays. It shows that the netlists do the function at the core clock's period, and the timing of the bist mode rests on sign-off's static timing. The fault hook can only hold a read bit at 1, so stuck-at-0, coupling and address faults are not injected.

Run G1 took the final netlists of run M1 (commit 422621f), run M2 repeated the 37 runs on the final netlists of release 1.0, run M4 on those of release 1.1 and run M6 on those of release 1.2, with the same results. Every run read ``BIST_CYCLES`` as 2,566, equal to the count at the lane ports and to the RTL bench's figure (run B1), against the limit of 4,000. The read bit of each fault is (7 x fail bit) mod 64, so that both halves of the word are covered.

.. csv-table::
   :header: "Macro", "Lane", "Fail bit", "Read bit stuck at 1", "Result", "Run"

   "none", "", "", "", "all 36 bits clear", "G1, M2, M4 and M6, ``none``"
   "gear macro 1", "0", "0", "0", "bit 0 alone set", "G1, M2, M4 and M6, ``lane0-gear1``"
   "gear macro 2", "0", "1", "7", "bit 1 alone set", "G1, M2, M4 and M6, ``lane0-gear2``"
   "gear macro 3", "0", "2", "14", "bit 2 alone set", "G1, M2, M4 and M6, ``lane0-gear3``"
   "gear macro 4", "0", "3", "21", "bit 3 alone set", "G1, M2, M4 and M6, ``lane0-gear4``"
   "gear macro 5", "0", "4", "28", "bit 4 alone set", "G1, M2, M4 and M6, ``lane0-gear5``"
   "gear macro 6", "0", "5", "35", "bit 5 alone set", "G1, M2, M4 and M6, ``lane0-gear6``"
   "gear macro 7", "0", "6", "42", "bit 6 alone set", "G1, M2, M4 and M6, ``lane0-gear7``"
   "gear macro 8", "0", "7", "49", "bit 7 alone set", "G1, M2, M4 and M6, ``lane0-gear8``"
   "descriptor FIFO", "0", "8", "56", "bit 8 alone set", "G1, M2, M4 and M6, ``lane0-fifo``"
   "gear macro 1", "1", "9", "63", "bit 9 alone set", "G1, M2, M4 and M6, ``lane1-gear1``"
   "gear macro 2", "1", "10", "6", "bit 10 alone set", "G1, M2, M4 and M6, ``lane1-gear2``"
   "gear macro 3", "1", "11", "13", "bit 11 alone set", "G1, M2, M4 and M6, ``lane1-gear3``"
   "gear macro 4", "1", "12", "20", "bit 12 alone set", "G1, M2, M4 and M6, ``lane1-gear4``"
   "gear macro 5", "1", "13", "27", "bit 13 alone set", "G1, M2, M4 and M6, ``lane1-gear5``"
   "gear macro 6", "1", "14", "34", "bit 14 alone set", "G1, M2, M4 and M6, ``lane1-gear6``"
   "gear macro 7", "1", "15", "41", "bit 15 alone set", "G1, M2, M4 and M6, ``lane1-gear7``"
   "gear macro 8", "1", "16", "48", "bit 16 alone set", "G1, M2, M4 and M6, ``lane1-gear8``"
   "descriptor FIFO", "1", "17", "55", "bit 17 alone set", "G1, M2, M4 and M6, ``lane1-fifo``"
   "gear macro 1", "2", "18", "62", "bit 18 alone set", "G1, M2, M4 and M6, ``lane2-gear1``"
   "gear macro 2", "2", "19", "5", "bit 19 alone set", "G1, M2, M4 and M6, ``lane2-gear2``"
   "gear macro 3", "2", "20", "12", "bit 20 alone set", "G1, M2, M4 and M6, ``lane2-gear3``"
   "gear macro 4", "2", "21", "19", "bit 21 alone set", "G1, M2, M4 and M6, ``lane2-gear4``"
   "gear macro 5", "2", "22", "26", "bit 22 alone set", "G1, M2, M4 and M6, ``lane2-gear5``"
   "gear macro 6", "2", "23", "33", "bit 23 alone set", "G1, M2, M4 and M6, ``lane2-gear6``"
   "gear macro 7", "2", "24", "40", "bit 24 alone set", "G1, M2, M4 and M6, ``lane2-gear7``"
   "gear macro 8", "2", "25", "47", "bit 25 alone set", "G1, M2, M4 and M6, ``lane2-gear8``"
   "descriptor FIFO", "2", "26", "54", "bit 26 alone set", "G1, M2, M4 and M6, ``lane2-fifo``"
   "gear macro 1", "3", "27", "61", "bit 27 alone set", "G1, M2, M4 and M6, ``lane3-gear1``"
   "gear macro 2", "3", "28", "4", "bit 28 alone set", "G1, M2, M4 and M6, ``lane3-gear2``"
   "gear macro 3", "3", "29", "11", "bit 29 alone set", "G1, M2, M4 and M6, ``lane3-gear3``"
   "gear macro 4", "3", "30", "18", "bit 30 alone set", "G1, M2, M4 and M6, ``lane3-gear4``"
   "gear macro 5", "3", "31", "25", "bit 31 alone set", "G1, M2, M4 and M6, ``lane3-gear5``"
   "gear macro 6", "3", "32", "32", "bit 32 alone set", "G1, M2, M4 and M6, ``lane3-gear6``"
   "gear macro 7", "3", "33", "39", "bit 33 alone set", "G1, M2, M4 and M6, ``lane3-gear7``"
   "gear macro 8", "3", "34", "46", "bit 34 alone set", "G1, M2, M4 and M6, ``lane3-gear8``"
   "descriptor FIFO", "3", "35", "53", "bit 35 alone set", "G1, M2, M4 and M6, ``lane3-fifo``"

Memories
--------

Each lane holds eight gear macros, the kit's ``fakeram_256x64``, and a descriptor FIFO, the kit's ``fakeregfile_128x64``. Their timing and power views are typical only, so every figure that rests on them is an estimate:

.. list-table::
   :header-rows: 1

   * - What
     - How the typical views enter
     - Figures
   * - Timing of paths through a memory
     - The constraints derate the memories' delays by 10%, twice the cells' 5%, at every corner. These paths lie wholly inside a lane, because no lane output is reached from a memory (run H1), so none of the top's paths and none of the lane's port budgets depend on them.
     - each lane's own sign-off, see the README (Status)
   * - Power
     - The analysis takes the views' own power and adds nothing, about 3.0 mW a gear macro and 6.1 mW a FIFO macro at 1.125 GHz, which is more than the requirements give (specification, Power).
     - 31.7 mW of a lane's 47.6 mW (run I4)
   * - Static drop
     - The drop follows the power above.
     - runs O12 and I3 (see Supplies)
   * - Memory BIST on the netlists
     - The memories' own simulation models, without delays.
     - run G1 (see BIST)

Metal-only changes
------------------

Both levels carry spare cells, and the top a revision field, so that a fault found after the masks are made can be mended by changing the metal layers alone (specification, Spare cells and revision). Release 1.4 was the first such change: it raised the floor of ``MIN_SIZE`` and ``MAX_SIZE`` from 9 to 64 with one spare cell of the lane, and moved ``REVISION`` to 0x04. Its files stand in the repository at commit 1ad9888 and serve as the worked example below. Release 1.5 then took that function into the RTL and laid both levels out again, so release 1.4's patches, scripts and base checksums apply to release 1.3's layout alone and are no longer in the tree.

Spare cells
~~~~~~~~~~~

A group is 15 spare cells placed beside one module's logic. Each copy of the lane holds the lane's groups, because it is one layout placed four times.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Groups
     - Clock of the group's flop
   * - ``chk_lane``
     - ``u_resolve``
     - 4
     - ``clk``
   * - ``chk_lane``
     - ``u_queue``
     - 4
     - ``clk``
   * - ``chk_lane``
     - ``u_station`` and ``u_regs``
     - 4
     - ``ring_clk`` at ``u_station``, ``clk`` at ``u_regs``
   * - ``chk_lane``
     - ``u_bist``
     - 4
     - ``clk``
   * - ``chk_top``
     - ``u_arbiter``
     - 4
     - ``clk``
   * - ``chk_top``
     - ``u_counters``
     - 3
     - ``clk``
   * - ``chk_top``
     - ``u_ring_root``
     - 3
     - ``ring_clk``

That is 240 spare cells in each lane and 150 at the top, 1,110 in the strip. The groups' positions in the release 1.1 layouts are listed in the run record of the spare cells (runs/eco_readiness.rst), and the global placement stage prints each group's place (``spares:`` lines in its log); from release 1.2 the groups are fixed once detailed placement has legalized them. In the lane they stand in the logic column at the inner end, between x 168 and 200 um, and at the top in the spine, from the ring root at its west end to the counters at x 309 um. Every spare's instance name begins with ``spare_`` and carries its group and function (for example ``spare_g03_nand2_1``). In a session on a level's database, ``get_cells spare_*`` lists them, and you take the group nearest the logic that you mend from the cells' locations. The inputs of a group's gates and its flop's D are on the net of the group's own tie cell, and the gates' outputs are open. The flop is clocked and stands on a scan chain.

The 16 revision tie cells are found by the pattern ``*g_revision*u_tie_*`` (for example ``u_ring_root.g_revision[3].u_bit.u_tie_high``). Bit i of ``REVISION`` is the output of ``g_revision[i]``, which is wired to the H pin of its ``u_tie_high`` for a 1 and to the L pin of its ``u_tie_low`` for a 0. In release 1.2 (``REVISION`` 0x02) bit 1 alone is on its high cell, in release 1.3 bits 0 and 1, in release 1.4 bit 2 alone, in release 1.5 (0x05) bits 0 and 2, in release 1.6 (0x06) bits 1 and 2, and in release 1.7 (0x07) bits 0, 1 and 2.

Making the change
~~~~~~~~~~~~~~~~~

A metal-only change is a script in OpenROAD commands on the level's final database, kept in eco/ with the change's patches. The release's RTL, bench and scripts stay as they are, so that make still rebuilds the base exactly, and make applies the patches to a copy (``build/eco/src`` at commit 1ad9888). The released function is that copy until a later release takes it into the RTL. Each level of the change has its own sign-off configuration with the same limits and a ``[frozen]`` table. The base checksums (eco/base.sha256) are those of the final DEF and GDS files of the release that the change mends: a change on release 1.5 takes release 1.5's, never release 1.3's. runs/release.rst records each release's checksums.

A change in the lane is made in the lane's database and reaches all four copies. Its pins and outline must not change, so that the top can place the new abstract as it comes; make compares the changed lane's abstract with the base's and stops if they differ. The revision cells are in the top's database, so every change touches the top as well, even one that mends only the lane.

At release 1.4 ``make signoff`` ran the whole change. It built both levels of the base, checked their final DEF and GDS files against the checksums of the base release in eco/base.sha256, ran the lane's script (eco/lane_change.tcl), wrote the changed lane's GDS and views, ran the top's script (eco/top_change.tcl) with those views, synthesised the patched RTL as the reference of equivalence, and ran sign-off of both levels with the change's configurations, then flat timing and the own checks on the change.

The lane's script took these steps:

1. Read the level's final database (``7_eco.odb``) and its final extraction (``final.spef``) for a first look at timing. Sign-off's extraction is not read, because ``make signoff`` no longer signs off the base.
2. Find the logic to mend by its structure and the spare to use by its distance. The script checks that exactly one gate takes the write data bits 7 to 4 and the term of bits 3:0, that its output has one load, and takes the free spare AO21 nearest to that load and the bits' flops.
3. Start an incremental global route (``global_route -start_incremental``) before the first edit.
4. Clear dont_touch on the spare cell and its group's tie net alone, reconnect the spare's pins through the database (``dbITerm`` connect and disconnect), and set dont_touch again. A gate's output joins the net that it is to drive once the old driver is taken off that net. The old gate then drives nothing, as a spare does, and its empty net is removed.
5. Destroy the wires of every net whose pins changed (``odb::dbWire_destroy``), the tie net included, found by their signatures before and after as the flow's ECO stage finds them.
6. End the incremental global route and route in detail with the level's routing layers, iterations and seed.
7. Run ``filler_placement`` with the level's filler masters, which must add nothing, and compare every cell's master, place and orientation with those before the edit. Either difference stops the script.
8. Check the route and the antennas (``drt::check_drc``, ``check_antennas``) and run ``global_connect``. List the spares used and left in each group (``change_spares.txt``), write the database, DEF and netlists before the extraction, which drops the router's patches, then extract and report timing.

The script places, sizes and adds no cell, and uses none of ``remove_fillers``, ``repair_design``, ``repair_timing`` or ``detailed_placement``, because each of them changes the base layers. If a change misses a slew or setup limit, use the group's buffer or another spare instead of a repair.

Release 1.4's change
~~~~~~~~~~~~~~~~~~~~

Below 9, the compare of a size write needs bits 16:4 zero and bits 3:0 below 9, and synthesis built it as one chain of AND gates on the station's write data register, whose flops give the inverted bits. One AND5 of the chain takes bits 7 to 4 and the term of bits 3:0. Below 64, the compare needs bits 16:6 zero, which is the same chain with that gate's output replaced by bits 7 and 6 zero. The spare AO21 ``spare_g12_ao21_1`` of the ``u_regs`` group 12, 3.6 um from that logic, is that AND with its B input left on the tie net. It drives the new net ``eco_size_floor_7_6`` into the chain in place of the AND5, whose output is left open. The change rerouted four nets (the two data bits, the new net and the group's tie net) in one pass of the detailed router without a violation. The picture below shows the spare and the new wires, each net in its own colour, drawn from the changed lane by the target ``eco-image`` of that commit.

.. image:: images/change_closeup_1_4.png

The top's script reads the top's final database with the changed lane's views and moves the ``REVISION`` bits. It reads the new value from the patched RTL (``chk_ring_root``), so the layout and the RTL cannot differ, and changes nothing else.

The change differed from the steps planned before it in these points:

- The script times its result on the flow's own extraction of the base, not on sign-off's, since ``make signoff`` no longer signs off the base. Sign-off then times the change on its own extraction.
- The pins are reconnected through the database's ``dbITerm`` calls rather than ``connect_pin`` and ``disconnect_pin``, and the empty net of the old gate's output is removed, so that no net is left with a driver and no load.
- A ``REVISION`` bit swaps the drivers of two nets, the bit's and the idle cell's, so that every tie cell keeps an output net as before.
- make compares the changed lane's abstract with the base's before the top's change reads it.

Revision
~~~~~~~~

Every metal-only change gives ``REVISION`` a new value in the same change, so that software can tell the new layout from the old one through ``ID`` (Newtown-CHK interface, Top registers). For each bit that changes, the bit's net moves from the pin of one tie cell to the pin of the other, the idle cell's net takes the old cell, and the bit's wire is destroyed and routed again with the others. Going from 0x03 to 0x04 moves bits 0 and 1 to ``u_tie_low`` and bit 2 to ``u_tie_high``. The change's RTL patch sets the localparam ``REVISION`` of ``chk_ring_root`` to the new value, and its test patch the value that the bench expects, so that the RTL, the netlists and the bench agree.

Base layers
~~~~~~~~~~~

The base layers are the front-end layers and every layer below the first metal that the change alters. They must stay exactly as they were. The kit's cell pins are on M1, so every rewired pin takes a new V1 landing with its M1 pad, and M1 is the first metal that changes at both levels. Note that the detailed router may also reroute neighbouring nets and clock trunks near the change, and fixed wires do not stop it, so the layers must be compared after the route.

Sign-off's frozen check makes the comparison in the change's configuration. Its start is the base release's final DEF. With ``base_layers`` in its keep list it compares the cell placements and masters before and after: the instances' count, their masters and their origins must be equal, fillers included. ``pins`` and ``outline`` are kept as well, above all for the lane, whose abstract the top reads. The ``layers`` entry names the routing layers below the first changed metal, whose wires, vias and fill must be unchanged; with M1 changed it names none. flow/gds_compare.py lists, cell by cell, the layers whose shapes differ between two GDS files.

Checking the result
~~~~~~~~~~~~~~~~~~~

- Sign-off of both levels, each with the change's configuration and ``--record``, must give SIGNOFF PASS, and flat timing (``make top-flat-timing`` with ``TOP_SIGNOFF`` and ``LANE_SIGNOFF`` naming the change's sign-off folders) must pass on the new netlists. The equivalence checks compare the changed netlists with the synthesis of the patched RTL and with the patched RTL itself.
- The bench's identity run (``+test=identity``) must pass on the new top netlist. Sign-off's gate-level check runs only the bench list, and the identity run is an extra bench, so you run it yourself. The check builds the bench on the final netlist in ``gatesim/final`` of the top's sign-off folder and leaves the command of each run beside its log. Run that command with ``+test=identity`` in place of the run's own plusargs, and it must end in BENCH PASS with the new ``REVISION``.
- The own checks (``make own-checks`` with the changed layouts' DEF files and netlists, as release 1.4's ``eco-own-checks`` gave them) run the scan shift on the changed final layouts, the four-state reset on the patched RTL and gate-level BIST on the netlists that the change's sign-off writes. The SLVT share is counted on the base, which holds the same cells. A spare flop that a change uses stays on its chain, so the scan report (``make scan-report``, on the changed layouts) must pass too.
- Sign-off's DRC draws windows, so run ``signoff run`` with ``--only drc`` and more seeds until every tile that the changed nets cross has been read (flow/drc_tiles.py with ``--changed-net``).

Known weaknesses
----------------

The items below are open or were left unchecked, each in the record of the run named.

.. list-table::
   :header-rows: 1

   * - Weakness
     - Run
   * - Sign-off's DRC reads a sample of windows each run: 36 of the lane's 110 and 108 of the top's 540, favouring windows with many wire segments. On release 1.5's GDS files 29 lane draws left 13 of 102 dense window cells unread, all over the gear memories, and 3 top draws left 22 of 96, and a full run of the kit's deck did not finish in 30 minutes on the lane. An M4 spacing fault beside the FIFO's pins was found only in the top's sample in release 1.2.
     - C52 to C85, M12
   * - The lane's drop is within its 0.5% share by 0.03% (0.47% of VDD in release 1.7), and only because the layout moves strong drivers off the row ends beside the gear memories. Every power and drop figure rests on the memories' typical views.
     - L19, Q1 to Q6, L20, L21
   * - The lane's setup slack at SS is +12.4 ps in release 1.7 (+2.5 ps in release 1.6, +21.4 ps in release 1.5), and its wire is 8% longer than release 1.5's (231,730 um against 214,280 um). Every placement of release 1.6's gated netlist gave 5 to 8% more half-perimeter wire than release 1.5's, and the cause was not found.
     - L20, Q1 to Q6, L21
   * - The lane's global route kept no margin at the counted shares on release 1.6's netlist: 23 gcell edges one track over them, and 2 to 14 on the probes, where release 1.5's seed 3 left none. Release 1.7's layout leaves none over again (L21), and its other seeds were not routed. A change of data flow or density needs the shares counted again with ``flow/lane_capacity.tcl``.
     - K46 to K53, Q1 to Q6, L20, L21
   * - The spine's middle, which every net between the two halves crosses, is its place with the least room. On release 1.5's netlist and constraints one of release 1.3's four placements (seed 1) routes globally without an edge over the counted shares, and the others, the flow's seed 2 among them, leave 1 to 5 edges one or two tracks over, none over the router's own capacity, so the top's flow reports the count and lets the detailed route judge; all four route in detail to no violation. On release 1.6's netlist the release's top leaves 30 edges over the shares and its other three placements 65 to 277, and all four route in detail to no violation (T66 to T69). Release 1.7's top leaves 3 (T71), and its other seeds were not routed. The layer adjustments hold back the largest region's share everywhere, because the router takes a region adjustment at a box's first row and column as more than the share. Late fixes are best made on the routed database, by the ECO stage or with the spare cells.
     - T37 to T44, T56 to T64, T66 to T69, T71
   * - The held byte word's clock gate (``u_regs.u_bytes_high_gate``) held shut from the end of reset changes no port in any test, because no run reaches 2^32 bytes on a stream, so it is caught only through its unknown start value. Scan capture with the gates (``scan_en`` 0, ``test_mode`` 1) is not simulated.
     - check-gates
   * - The top's hold slack at FF is +0.8 ps in release 1.7 (+9.6 ps in release 1.6), on the stream inputs ``s0_axis_tdata`` into the ingress skid register, whose clock arrives 18 ps after the mean arrival that the port budgets count from. The layout's own timing read +10.1 ps there, so the layout's hold margin did not cover the difference.
     - T71
   * - A request taken by the ring while ``rst_n`` is low, up to about 7 ns before it rises, may be served as one taken after the reset, because a station judges the reset by its synchroniser's sample one ``ring_clk`` cycle after the take. The stamps rest on the ring reset's release reaching every station a fixed number of cycles after the root (one more in a lane), and on no frame staying on the ring for 256 cycles. A frame that enters a lane from outside the top, as in the bench's stand-alone lane, has a stamp of 0 and an arbitrary age there.
     - B10
   * - The ring reset tests cannot see whether a register write answered without ``error`` took effect when the reset clears that register afterwards, read back only the target lane after a single-lane access, reach the top's station only with a ``CHUNKS`` read, run without stream traffic, and sweep one clock phase per case with one seed.
     - B10
   * - The strip's width over height, 3.921, lies 0.001 inside its range.
     - W6
   * - The kit's extraction rules hold one process corner, so the flat timing's SS, TT and FF extraction files are equal and its corners differ only in the cells' views.
     - F2
   * - The port budgets count from the mean clock arrival over the top's own registers, which lies 10.6 to 18.8 ps after the mean over the whole strip. The lanes' scan registers on the strip's scan ports lay 25.9 ps from the top's mean at SS in release 1.4, inside the 30 ps that sign-off allows at the top's port registers, but sign-off cannot see them and no check holds them there.
     - F9 to F11
   * - The top's layout repairs against the lanes' layout views, written from the layout tool's own extraction, while its sign-off reads views written from sign-off's, about 5% lower in capacitance. The top's sign-off judges the result, and the strip's views and the hand-off need both sign-off runs first.
     - F10, T60
   * - The queue's case of 8 descriptors in seven beats cannot be reached at the ports with sizes of 64 or more, because a stream ends at most one file in any 4 cycles (3 descriptors in 5 beats at the fastest), so the lane's margin of 8 places rests on the argument. ``small_sizes`` forces every cut, so it does not exercise the hash cut at small sizes.
     - B7
   * - The path from ``rst_n`` through the reset bypass is timed in func and bist although ``test_mode`` is 0 there; it meets its bound, and whether it is a false path in these modes was not checked. Each bypass stays one ``AO22x1_ASAP7_75t_L`` in the final netlist.
     - F1, M2
   * - The timing views leave out every exception with ``-through`` or ``-to``, such as the 889 ps bound between ``clk`` and ``ring_clk``, so crossing paths may be timed tighter than the constraints ask.
     - H1
   * - The scan report does not pass through latches, so a chain through a lockup latch would show as broken.
     - H1
   * - The gate-level BIST runs have no cell or wire delays and inject only read bits stuck at 1.
     - G1, M2
   * - Sign-off's bench list holds twelve runs, so the third random seed, ``identity``, ``gear_reset`` and ``register_switch`` stand as extra benches, which the mutant and coverage checks run and the bench check does not. The lane's configuration has no extra bench.
     - B3, B6
   * - Global route repairs setup to no margin at both levels, so the detailed route's repair on extracted wires and the ECO stage carry it.
     - U1
   * - A spare flop is left free for the clock tree builder, so timing repair may resize it; the spare check then stops the flow, as in two trial runs.
     - K20, T8
   * - A metal-only change is timed in its script for a first look on the flow's own extraction, not on sign-off's, and the flow's ECO stage and such a change share the route's settings but not one script.
     - E1, L16, T55

In runs B3, M2, T53 and T60 sign-off's mutant check caught 28 of 30 mutants (93.3%), and 19 of 20 in control (95%). The three below survive, none killed and none proved equal:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Why it survives
   * - ``chk_bist_seq.v:47``, ``finished[1]`` toggled while busy
     - lane 1's fail bits are lost when all lanes finish on an odd count from the start
     - Every lane runs the same fixed-length March from one start pulse, so the count is 2,566 in every run, where the mutant keeps the bits. No legal input moves one lane against the others, because the lanes share the clock, the synchronised reset, ``mbist_mode`` and the start. The ``bist`` runs start a second March while every lane still holds ``bist_done``, and it takes the same count. No proof was tried.
   * - ``chk_clock_gate.v:10``, lane 0's BIST engine's clock gate held open
     - the engine is clocked while idle
     - With ``mbist_mode`` at 0 the engine's registers stay at a fixed point, so nothing changes at the ports. An idle engine meets a start in functional mode only when the start reaches the lanes just after ``mbist_mode`` has fallen under both resets. The plain ``bist`` run steps both resets through a start one ``clk`` cycle at a time to meet that case, but the reset clears the engine, and the counters it keeps are loaded again by the next start before any compare. The equivalence checker gave no answer in 900 s, nor in 2,400 s with the clock gate taken as an enable, and an undecided proof is no pass.
   * - ``chk_gear_ram.v:18``, gear macro 1 of lane 0 enabled on bubbles
     - the macro reads in every cycle without a beat
     - Only the macro's pins and its power change. A bubble's read reaches the capture register, but a beat or a gear read takes that register at the edge after its own macro access, and the hash state and the descriptors load only with a valid beat. The ``ring`` run reads every macro while the idle streams carry new data in every cycle, which a read on a bubble takes as its address, and the reads stay right. Sign-off's analysis did not finish, and the equivalence checker compares macros at their pins, so it cannot prove the mutant equal.

In release 1.7 (T71) the top caught 29 of 30 mutants (96.7%; 93.3% with the design's own bench alone) and 19 of 20 in control (95%): ``chk_bist_seq.v:47`` and ``chk_gear_ram.v:18`` survive as above. The lane caught 30 of 30 and 20 of 20 (L21).

Checkers for the last two, bound into the clock gate cell and the gear macro model, passed on the RTL but were refused by sign-off's design check because they reach inside the design. The specification states the rules that these two mutants break, a gate closed while its BIST logic is idle (Clocks) and a macro enabled only for an edge that uses it (Power), and a breach of either changes no port.
