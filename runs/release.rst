Releases 1.6, 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0 (runs M3 to M14, V3 to V21, H2 to H10)
=====================================================================================

Revisions
---------

Each release's ``REVISION`` is the value that the ID register reads. A new release takes a value that no earlier release has, and ``make release-check`` compares the value that the bench configurations expect with this table. Release 1.0 had no ID register.

.. revision-table

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - REVISION
   * - 1.1
     - a427464
     - 0x01
   * - 1.2
     - f805b25
     - 0x02
   * - 1.3
     - bffa743
     - 0x03
   * - 1.4
     - 1ad9888
     - 0x04
   * - 1.5
     - e44a723
     - 0x05
   * - 1.6
     - f85fa38
     - 0x06

Release 1.6
-----------

Release 1.6 is commit f85fa38. Later commits change only documents and run records. It recovers clock power at the sustained workload without a change of function: the descriptor FIFO memory's write and read clocks run only for an access, and 371 flops of each lane and 645 of the top are clocked through gates that open only when their group loads, resets or clears (specification, Clocks). ``REVISION`` is 0x06. The testbench is held as release 1.5 has it (the lock's copy), and the new tests stand in files of their own (tests/gates, ``make sim-gates``, ``make check-gates``). Both levels are laid out again with release 1.5's floorplans, grids, pin orders, spare groups, strap rules and counted shares.

Power
~~~~~

Sign-off's power check on the release's layouts gives 174.95 mW for the strip (run T66), of which 6.0 mW is the specification's 1.5 mW that the lane's configuration adds to each gated FIFO memory, so the strip draws 168.95 mW without it, against 195.78 mW in release 1.5 (T65) and the target of 170 mW. A lane draws 42.93 mW with the addition and 41.43 mW without it (L20, 47.83 mW in L18). runs/power.rst splits both (run P4). Every power and drop figure rests on the memories' typical views and is an estimate.

The layouts
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane (L20)
     - Top with its four lanes (T66)
   * - Cells at synthesis
     - 12,726
     - 6,820
   * - Setup at SS, hold at FF
     - +2.5 ps, +7.8 ps
     - +62.9 ps, +9.6 ps
   * - Drop, VDD and VSS (estimates)
     - 0.44%, 0.39% (at most 0.5%)
     - 1.12%, 1.05% (at most 2.0%)
   * - Power at the sustained workload (estimates)
     - 42.93 mW, 41.43 mW without the FIFO's addition
     - 174.95 mW for the strip, 168.95 mW without the additions
   * - Wire length
     - 240,125 um (214,280 um in L18)
     - 119,536 um
   * - Coverage, lines and branches
     - 99.5% and 96.1%
     - 99.7% and 97.9%
   * - Mutants, all and control
     - 30 of 30 and 20 of 20
     - 29 of 30 and 19 of 20

Several figures moved by more than the record's 2% against release 1.5, and the run record says why. Power fell by the gates. The lane's setup slack fell from +21.4 to +2.5 ps and its wire grew by 12%: on the gated netlist every placement tried, seeds 1 to 3 with and without the gated registers folded onto the parent clock, gave 5 to 8% more half-perimeter wire than release 1.5's (about 205,000 to 210,000 um against 193,600 um), as release 1.4's netlist did (210,100 um). The cause was not found. The gate-to-sink and enable reports are in each build (``*_gates.txt``).

Two layout changes came with the gates. Global placement sees each gated register on its gate's clock, because the gates' output nets otherwise pulled each group together: on the top the four per-stream counter groups spread along the spine and 29 to 635 spine edges went over the shares, against 3 to 211 with the registers folded. The lane's drop at first reached 0.50 to 0.58% on every placement (L19, Q1 to Q3), at the ends of the rows beside the gear memories, where a row's rails reach only the first M5 strap past the memory's keep-out, and where clusters of strong buffers stood. The flow now moves strong buffers and inverters off those rail ends before the tree's timing and before global route's repair, and the drop fell to 0.39 to 0.44% (Q4 to Q6, L20). Moved after the repairs, the buffers cost 1.1 ps of setup at two input ports (Q4, Q5), so the moves come before them.

Clocks
~~~~~~

The tree builder builds each gated subtree through its gate, and the checks at the end of the tree stage and in the final stage found every gated pin and register behind its gate on both levels. The lane's stage that hangs the memories' clock pins on the register tree failed that check as it stood, with both FIFO pins on the ungated clock (review case R9-2). The final stage's reports (runs/excerpts/release_1_6_clocks.txt), late arrivals at the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Figure, SS
     - Lane, release 1.5
     - Lane, release 1.6
     - Top, release 1.5
     - Top, release 1.6
   * - FIFO memory's clock pins
     - 196.6 ps
     - 201.0 ps, through its gate
     - \-
     - \-
   * - Ungated registers, spread
     - 183.3 to 194.3 ps, 11.1 ps
     - 197.1 to 217.1 ps, 20.1 ps
     - 280.9 to 287.7 ps, 6.8 ps
     - 266.7 to 274.8 ps, 8.1 ps
   * - Gated registers, spread
     - 40 (BIST), 3.8 ps
     - 411, 33.2 ps
     - 63 (BIST), 1.4 ps
     - 708, 26.6 ps
   * - Worst clock slew, SS and FF
     - 66.2 and 33.1 ps
     - 66.9 and 54.6 ps
     - 50.5 and 35.8 ps
     - 62.5 and 48.6 ps
   * - Worst gate enable, setup at SS and hold at FF
     - \-
     - 218.8 and 88.4 ps
     - \-
     - 121.0 and 85.4 ps

The FIFO memory sits one gate later on the tree than the flops beside it: its read clock leaves a leaf buffer's input through the gate and a copy of the leaf. Its read data reaches the lane's output register with 493.0 ps of slack at SS (486.9 ps in release 1.5). Hung on a copy of the leaf with a buffer behind it, the gate clocked the FIFO 38 ps later, and hold repair then put 229 more buffers on its inputs.

Margins
~~~~~~~

The lane's global route leaves 23 gcell edges one track over the held-back shares at the flow's seed 3 (2 to 14 on the probes Q1 to Q5, with other flow settings), against none in release 1.5. The top's four placements on the release's lane leave 30 (seed 2, the flow's, T66), 65, 277 and 118 edges over (seeds 1, 3 and 4, runs T67 to T69), against 1 to 5 in release 1.5, and all four route in detail to no violation. The lane's other seeds were not routed on the release's flow. The spine has lost its margin at the counted shares on this netlist, and the cause was not found: the top's cells are not denser there than in release 1.5, and folding the gated registers onto the clock for placement took the count at seed 2 from 635 down to 30.

DRC coverage
~~~~~~~~~~~~

Only sign-off's own draws of L20, T66 and the release build ran on the release's GDS files, 36 of the lane's 110 windows and 108 of the top's 540 each, and every draw passed. The dense window cells left unread were not counted for this release.

The release build
~~~~~~~~~~~~~~~~~

Run M14 ran ``make THREADS=8 signoff`` once on a clean checkout of commit f85fa38 with an empty build folder:

.. code-block:: none

   signoff: release-check passed
   SIGNOFF PASS chk_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chk_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat: 573 passed, 0 failed
   scan_shift: 366 passed, 0 failed
   reset_xcheck: 11 passed, 0 failed
   slvt_share: 3 passed, 0 failed     (lane 8.1%, top 1.8%, strip 7.3%)
   bist_gl: 37 passed, 0 failed
   own-checks: 4 passed, 0 failed
   signoff: 7 passed, 0 failed        (76 minutes)

Its sign-off netlists of both levels are the same files, byte for byte, as those that L20 and T66 signed off with ``--record``, and its lane equals the layout of Q6, made with 6 threads instead of 8. In M14's build ``signoff run --release`` gave SIGNOFF PASS on the lane (run V20, 29 passed, 19 minutes) and on the top (run V21, 30 passed, 19 minutes). Run H10 ran ``make THREADS=8 HANDOFF_RUN=H10 handoff`` in M14's build in 154 s: 27 views built and each read back once (``handoff: 27 views of run H10 at commit f85fa38``).

The release's checksums (sha256 of M14's build):

.. code-block:: none

   b6fc90a2108b6f0e1cad95eff23fcf27a1a38253960f9e4e532582731575e4cf  lane/final.def
   919e8ce49de2781606fdb1938151d769d8cfdf5b054cc623d9296c3404b3abd7  lane/final.gds
   47c25c7bdbf396b0b4ee94fc5a3ef0133a03ea0c6720feb30479580e5c4be11f  lane/final.v
   b15c5bdd1a31964e4ae465998452b1869de4ed6e4bf8165b401577ffcbbf8475  top/final.def
   6e30533b66d0dfd00048ebe24d6ffe9916651b40dfa0f9ff195b51588466a4c4  top/final.gds
   ed606a48da7e12fd32f5f84c03cfc7707d7fba36deff96a677b477c76c67ee05  top/final.v
   c16004f9410a7cacaebef4a06e067e4fd51a5872a5558252efbf9bd99722f961  lane/views/chk_lane.lef
   305fa58d422845bee412790c60fd9a05b608f9e45ea2b5ca4a6e41725e8bf6a8  lane/signoff_views/chk_lane_SS.lib
   cf29c6072ae887a4e018655c1a8b09fd9160fcda4f2e54fcc12f461b00c99bcb  lane/signoff_views/chk_lane_TT.lib
   d1698463745259bc6d73af74910600b0cb8a2f8cc8a656ff2963a3dc663efcb3  lane/signoff_views/chk_lane_FF.lib
   2930f7afb46384da9b60d3882e398a15e45678777939f6743548d4ca2d760a0a  signoff/chk_lane/layout/final.v
   049332b424a2e48534d2728a5d7f318128c6e7f8444463c273756867ff0e6793  signoff/chk_top/layout/final.v

Release 1.5
-----------

Release 1.5 is commit e44a723. Later commits change only documents and run records. It takes release 1.4's function into rtl/ and tb/, the size floor of 64 for ``MIN_SIZE`` and ``MAX_SIZE``, with ``REVISION`` 0x05, and lays out both levels again from rtl/ with the floorplans, grids, pin orders, spare groups, strap rules and counted shares of release 1.3. Release 1.4's patches, change scripts, base checksums and change configurations apply only to release 1.3's base, so they left the tree and stay at commit 1ad9888. Nothing else in the function changed. The bench takes the ``REVISION`` that it expects from the configuration that runs it (run B8, runs/bench_b8.rst), and ``make release-check`` refuses a value that an earlier release had (Revisions above).

The layouts
~~~~~~~~~~~

The lane places with seed 3 from this release: on the new netlist seeds 1 and 2 each leave one gcell edge one track over the held-back shares, and seed 3 none (K51 to K53). The top keeps seed 2, and none of release 1.3's four top placements routes globally without an edge over the shares at the middle of the spine, so the top's flow reports the count and lets the detailed route judge; every placement of both levels routes in detail to no violation (T56 to T59, runs/band.rst). The spare groups are whole again, group 12's AO21 among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane (L18)
     - Top with its four lanes (T60)
   * - Cells at synthesis, placed
     - 12,725, 15,664
     - 6,812, 8,727
   * - Setup at SS, hold at FF
     - +21.4 ps, +10.0 ps
     - +65.9 ps, +9.3 ps (+9.3 ps at T56, with the layout's views)
   * - Drop, VDD and VSS (estimates)
     - 0.44%, 0.44% (at most 0.5%)
     - 1.25%, 1.17% (at most 2.0%)
   * - Power at the sustained workload (estimates)
     - 47.8 mW
     - 195.7 mW for the strip
   * - SLVT share
     - 14.3%
     - 3.2% (strip 12.9%); in M12's top, 2.3% (strip 12.8%)
   * - Coverage, mutants
     - 99.5% and 99.5%; 30 of 30 and 20 of 20
     - 99.7% and 99.4%; 28 of 30 and 19 of 20 (survivors 9, 17 and 90 as before)

Lane run L17 failed sign-off on its ``record`` check alone, because the new layout's cell area and wire length lay more than 2% below release 1.4's recorded figures, and L18 signed the same layout off with ``--record``. T56 signed off the top with the lanes' layout views, and T60, with the lanes' views written from L18's extraction, is the top's recorded sign-off.

Views and flat timing
~~~~~~~~~~~~~~~~~~~~~

The top's own sign-off read hold at FF 9 to 10 ps more optimistic than the flat run in release 1.4 (T55 against F7). The flat run counted the port budgets from a lane register and read the kit's sequential views, and the lanes' views came from the layout tool's extraction. The flat run now counts from the top's sign-off's register and reads sign-off's views, the lanes' views for the top's sign-off, the strip's views and the hand-off come from the lane's sign-off extraction, and the flat check compares both runs on every endpoint (F9 and F10 on release 1.4, runs/flat_timing.rst). On release 1.5's layouts the views still read up to 3.8 ps optimistic at the lanes' pins (F11), so the top's constraints now derate the lanes' views as they derate the memories' typical-only views. With that derate the flat check passed on the release's layouts, 573 items, the largest difference 1.2 ps (run F12).

DRC coverage
~~~~~~~~~~~~

Sign-off's drc reads a draw of windows each run, as in release 1.3 (DRC coverage below), and flow/drc_tiles.py places each drawn window on its cell and on its majority 10 um tile. runs/drc_windows_1_5.csv lists every window of every draw on the release's GDS files. Every draw passed with no violation.

.. list-table::
   :header-rows: 1

   * - Level
     - Draws on the release's GDS
     - Window cells drawn
     - Cells with a tenth of the densest cell's wire, drawn
     - 10 um tiles with a tenth of the densest tile's wire, read whole
   * - Lane (GDS sha256 bf62fef5)
     - 29: L18's and C52 to C79 (seeds 2 to 29)
     - 91 of 110
     - 89 of 102
     - 73 of 101
   * - Top (GDS sha256 d0fad4a7)
     - 3: M12's, C84 and C85 (seeds 3 and 2)
     - 205 of 540
     - 74 of 96
     - 28 of 50

The lane's draws found new dense cells quickly at first and then seldom: the last nine drew two more. Its 13 unread dense cells all lie over the gear memories (c3r3, c4r1, c4r3, c4r4, c5r2, c7r1, c7r3, c9r1, c9r3, c9r4, c11r2, c11r3 and c13r3), where long straight wires give few segments, so the draw seldom picks them. The top was drawn three times on its release GDS, against 23 draws in release 1.3, so its 22 unread dense cells are mostly a matter of draws not run: the spine's west and middle (c2r6, c4r6, c7r5, c9r6), the cells over the lanes where the top's input-port wires run on M7 (c16r7 to c17r10), and the channel (c22r0). Five further top draws (T60's and C80 to C83, seeds 2 to 5) ran on T56's GDS, the same netlist before the lanes' derate moved the top's repair, and read 80 of its 96 dense cells with no violation; they are not counted for the release's GDS. doc/images/drc_coverage_lane_1_5.png and doc/images/drc_coverage_top_1_5.png map what was read.

.. image:: ../doc/images/drc_coverage_lane_1_5.png
   :alt: DRC coverage of the lane, release 1.5

.. image:: ../doc/images/drc_coverage_top_1_5.png
   :alt: DRC coverage of the top, release 1.5

Power
~~~~~

Run P2 split the strip's 195.742 mW at the sustained workload by component (T60 and L18), and run P3 the release's own 195.779 mW (M12), each equal to sign-off's figure: 74% in the clock network with every clock pin, 121.0 mW in the memories' clock pins, and 24.2 mW in the FIFO memories' clock pins, which the workload never writes or reads (runs/power.rst).

Release run
~~~~~~~~~~~

Run M12 ran ``make THREADS=8 signoff`` once on a clean checkout of commit 252b099, with an empty build folder. ``release-check``, ``lane-layout``, ``signoff-lane`` (SIGNOFF PASS) and ``top-layout`` passed. ``signoff-top`` failed because make had not written the lanes' sign-off views (``there is no file build/lane/signoff_views/chk_lane_SS.lib``): their list was defined after the rule that needs it, so the rule's prerequisites were empty, and the project's own build had the views only because they had been written by hand there. The flat timing failed with it, and the own checks passed. Commit e44a723 moves the list ahead of the rule. In M12's build, whose layouts and lane sign-off e44a723 leaves as they are, make then ran ``signoff-top``, ``top-flat-timing`` and ``own-checks`` (run M12b):

.. code-block:: none

   signoff: signoff-top FAILED   (M12, make's missing views)
   SIGNOFF FAIL chk_top (not signed off): 29 passed; failed: record   (M12b)
       fail setup_slack_ns: 0.085075, recorded as 0.065946 (within 0.0178)
       fail wire_length_um: 1.1871e+05, recorded as 1.16e+05 (within 2.32e+03)
   flat: 573 passed, 0 failed   (F12)
   own-checks: 4 passed, 0 failed

M12's lane and top final DEF and GDS files are the release's. Its lane equals L17's byte for byte (GDS sha256 bf62fef5). Its top is T61's layout (GDS sha256 d0fad4a7), which differs from T56's because the top's layout reads the lanes' derate. ``signoff run --release`` gave SIGNOFF PASS on the lane (run V15, on the project's build, whose lane files equal M12's).

The top's sign-off of M12b passed every check but ``record``, which compared the new layout with T60's recorded figures: the release's top, repaired with the lanes' derate, has 19.1 ps more setup slack and 2.3% more wire than T60's. Run T65 signed M12's top off with ``--record`` in M12's checkout at e44a723: ``SIGNOFF PASS chk_top: 29 passed``, setup +85.1 ps, hold +9.4 ps, 195.8 mW, and runs/signoff.csv now holds its figures. ``signoff run --release`` on the top was not run on the release's layout: V16 was stopped when M12 was found to lack the lanes' views, and V17, with ``--release --record`` together, was refused by the command, so the top's release bar is open.

Run H9 ran ``make THREADS=4 HANDOFF_RUN=H9 handoff`` on M12's build in 175 s: 27 views built and each read back once (``handoff: 27 views of run H9 at commit e44a723``), the lanes' and the strip's timing views and both levels' parasitics among them from sign-off's extraction.

The release's checksums (sha256 of M12's build):

.. code-block:: none

   bad24d5f77cd0bced387dd5fcecb61b77a521821a3aa501d25659c25f657da7a  lane/final.def
   bf62fef578d011092edcbf405f375fc5813bdded9ff76907fc20bc5b11c21b13  lane/final.gds
   f95d775c2c26794a9edbb0c300e9170013e0d0d38d349456532b7c64b3ad0c9a  lane/final.v
   f3664112839037ef8a53fdc0dc455c299e357a677a5da08f1e2a233293e674a1  top/final.def
   d0fad4a721cba8938cc213b57a706733a0595ceeeb7c1059c024fad0d526c638  top/final.gds
   244b7c04d4dc1440fdf6f8305e05498f556370a07c9a4b286ffeecf9951a3907  top/final.v
   c16004f9410a7cacaebef4a06e067e4fd51a5872a5558252efbf9bd99722f961  lane/views/chk_lane.lef
   d0da15235a8a5638773c95987580740bb8615c750de961060a58eb92e7aa0fe9  lane/signoff_views/chk_lane_SS.lib
   43223176812772e7234ac6436d5f3376a9edb8dafee9df9c831e0835f8e49fee  lane/signoff_views/chk_lane_TT.lib
   521b3b87da504ab24b2413ba8542b454e38bcc8907c214c7e00579c880c4342f  lane/signoff_views/chk_lane_FF.lib
   b846c4637d4338144253910568f470f9288d839c6e95782676d9ad73d0394e6c  signoff/chk_lane/layout/final.v
   ffcc3c5e300bf5ee5a78b43c3b7f4086d244a66d6c5c413ba6a0c8b4d4e05cd9  signoff/chk_top/layout/final.v

Release 1.5 on its own layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 was judged as a release on both levels later, before any change of release 1.6, in a checkout and build folder of its own. Run M13 ran ``make THREADS=8 signoff`` once on a clean checkout of commit dcd2c71 (release 1.5's design, with the lock's copy of the lane's limits, whose new comment changed no limit) with an empty build folder, in 68 minutes:

.. code-block:: none

   signoff: release-check passed
   SIGNOFF PASS chk_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chk_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat: 573 passed, 0 failed
   own-checks: 4 passed, 0 failed

The top's sign-off passed its ``record`` check against T65's figures. All twelve files of the release's checksums above came out byte for byte the same in M13's build, so M13 rebuilt exactly the layouts that L18, T65 and H9 judged. In that build ``signoff run --release`` gave SIGNOFF PASS on the lane (run V18, 29 passed, 14 minutes) and on the top (run V19, 30 passed, 15 minutes).

Release 1.4
-----------

Release 1.4 is commit 1ad9888, a metal-only change on release 1.3's final layout of both levels. Later commits change only documents and run records. A lane refuses a write below 64 (bits 16:0) to ``MIN_SIZE`` or ``MAX_SIZE`` with ``error``, and ``REVISION`` is 0x04. Its reason is run B7 (runs/bench_b7.rst): on release 1.3 the bench's ``small_sizes`` at sizes of 9, 32 and 55 lost the cut-latency bound and 8 bytes a cycle without any error, and 56 is the least size that holds. The RTL and bench changes are eco/rtl.patch and eco/tb.patch, and rtl/ and tb/ stay at release 1.3. The specification, interface and model describe the released function, and the review of the changed specification added the cases R7-1 to R7-8 (doc/design_review.rst).

The change
~~~~~~~~~~

Run E1 ran ``make eco-layout`` on release 1.3's build, whose final DEF and GDS files match eco/base.sha256. In the lane, one AND5 of the size compare took write data bits 7 to 4 and the term of bits 3:0. The spare AO21 ``spare_g12_ao21_1`` (group 12, a ``u_regs`` group at 178.6, 35.5 um), the nearest free AO21 at 3.6 um from that logic, now takes bits 7 and 6 with its B input on the tie net and drives the chain in its place, so the compare becomes bits 16:6 zero. The AND5's output is left open. Four nets were rerouted (the two data bits, the new net ``eco_size_floor_7_6`` and the group's tie net), in the detailed router's first pass with no violation, and ``filler_placement`` added nothing. At the top, ``REVISION`` bits 0 and 1 moved to their low tie cells and bit 2 to its high cell, three nets rerouted the same way. Neither script moved, added or resized a cell.

.. code-block:: none

   change: spare_g12_ao21_1 taken, 3.6 um from the logic, tie net spare_g12_tie
   change: spare_g12_ao21_1 drives eco_size_floor_7_6 from _00399_ and _00400_; _16931_ drives nothing
   change: 72275 cells, each with its master and place unchanged
   change: REVISION bit 0, net _02535_, now on u_ring_root.g_revision\[0\].u_bit.u_tie_low
   change: REVISION bit 1, net _02539_, now on u_ring_root.g_revision\[1\].u_bit.u_tie_low
   change: REVISION bit 2, net _02543_, now on u_ring_root.g_revision\[2\].u_bit.u_tie_high
   change: 121099 cells, each with its master and place unchanged

Spares used and left, in each copy of the lane:

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Used
     - Left
   * - ``chk_lane``
     - group 12 (``u_regs``)
     - ``spare_g12_ao21_1``
     - 13 of its 14 cells besides the tie cell
   * - ``chk_lane``
     - the other 15 groups
     - none
     - 14 cells each besides the tie cell
   * - ``chk_top``
     - all 10 groups
     - none
     - 150 cells

The layers whose shapes changed, from flow/gds_compare.py on the base's and the change's GDS files. The rewired pins take new V1 landings with their M1 pads, so M1 is the first metal that changed at both levels and the frozen check's ``layers`` names none:

.. list-table::
   :header-rows: 1

   * - Level, cell
     - Wires (shapes removed, added)
     - Via instances (removed, added)
   * - ``chk_lane``
     - M2 16, 18; M3 19, 17; M4 7, 11; M5 1, 6; M6 0, 1
     - V1 6, 6; V2 16, 16; V3 9, 10; V4 2, 6; V5 0, 2
   * - ``chk_top``, its own cell
     - M2 3, 4; M3 4, 4; M4 1, 3; M5 0, 1
     - V1 3, 3; V2 3, 3; V3 2, 2; V4 0, 2

Sign-off
~~~~~~~~

Runs L15 and T54 signed off E1 without the function group, and L16 and T55 in full with the change's configurations and ``--record``:

.. code-block:: none

   SIGNOFF PASS chk_lane_1_4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chk_top_1_4: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       3 of 3 items passed (base_layers, pins, outline: 0 changes)
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed

The frozen check counts no cell added, removed, resized or moved, and 5 nets rerouted in the lane (the AND5's removed net among them). Equivalence compares each changed netlist with the synthesis of the patched RTL, and the ``rtl`` check with the patched RTL. The figures equal release 1.3's at both levels: setup +25.7 and +76.5 ps, hold +8.5 and +9.9 ps, drop 0.46% and 1.27% of VDD, power 48.6 mW a lane and 198.9 mW for the strip. Coverage and mutants did not fall: 99.5% and 99.5% at the lane, 99.7% and 99.4% at the top, the lane's mutants 30 of 30 and 20 of 20, the top's 28 of 30 and 19 of 20 with the same three survivors (9, 17 and 90). The identity run on T55's final top netlist (the bench in ``gatesim/final`` with ``+test=identity``, seeds 1 and 2) read 0x4348_4B04 and ended in BENCH PASS.

The change's own checks were each seen to fail once on a bad input: a checksum file with one changed digit fails the base check (``lane/final.def: FAILED``), a scratch copy of the lane's script that moves one cell by a site stops at ``filler placement added 1 cells``, and the top's script on the changed top stops at ``every REVISION bit already reads 0x04``.

Flat timing across both levels on L16's and T55's netlists and extractions (run F7) passed 411 items, with worst setup +73.2 ps at SS inside each lane copy and +76.5 ps at the top's own registers and worst hold +1.0 ps at FF at the top's own registers, as in release 1.3 (F6).

Sign-off's DRC was drawn on the changed GDS files until every tile that the changed nets cross had been read: in the lane, the tiles c17r3, c18r3 and c17r4 (x 170 to 190 um, y 30 to 49.95 um) through window cells c17r3, c18r3, c19r3 and c17r4, read by L15's draw and the draws C49 to C51 (seeds 2 to 4); at the top, tile c0r5 (x 0 to 10 um, y 50 to 60 um) through window cells c0r5 and c0r6, read by T54's draw. Each draw passed with no violation. The four copies of the lane in the top's GDS hold the lane's change, which the lane's draws read.

Release run
~~~~~~~~~~~

Run M9 ran ``make THREADS=8 signoff`` once on a clean checkout of commit 1ad9888, with an empty build folder, in 60 minutes (3,621 s, with CI sharing the machine). It built both levels of the base, found them equal to release 1.3's checksums, made the change and signed it off:

.. code-block:: none

   eco: lane/final.def: OK
   eco: lane/final.gds: OK
   eco: top/final.def: OK
   eco: top/final.gds: OK
   SIGNOFF PASS chk_lane_1_4: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS chk_top_1_4: 31 passed; not applicable: antenna, rebuilt, faults
   flat: 411 passed, 0 failed
   scan_shift: 366 passed, 0 failed
   reset_xcheck: 11 passed, 0 failed
   PASS lane: 18.7% SLVT (3028 of 16153 cells), limit 32%
   PASS top: 2.3% SLVT (205 of 8945 cells), limit 32%
   PASS strip: 16.7% SLVT (12317 of 73557 cells), limit 32%
   bist_gl: 37 passed, 0 failed
   own-checks: 4 passed, 0 failed
   signoff: 7 passed, 0 failed

Its changed DEF and GDS files of each level are the same files, byte for byte, as E1's, which L16 and T55 signed off (lane GDS sha256 87e92af2, top 5a05b87e). Both sign-offs compared their figures with runs/signoff.csv and passed their ``record`` check. Its flat timing (run F8) gave the figures of F7. The scan shift ran on the changed final layouts, the four-state reset on the patched RTL and the gate-level BIST on the netlists of the change's sign-off.

``signoff run --release`` on M9's build gave SIGNOFF PASS on the lane (run V13, -j 6, 1,241 s) and on the top (run V14, -j 8, 1,127 s). Run H8 ran ``make THREADS=4 handoff`` on M9's build in 146 s: 27 views of the changed layouts built and each read back once (``handoff: 27 views of run H8 at commit 1ad9888``), the scan reports of both changed levels among them with 0 failures. runs/excerpts/make_signoff_M9_release_V13_V14.txt holds the report lines.
Checksums
~~~~~~~~~

A rebuild of release 1.4 must reproduce these files. Later releases change the bench and the RTL, so release 1.4 is rebuilt from its own commit (1ad9888, ``make signoff``) and judged by these checksums and by its recorded sign-off runs (M9, V13 and V14), not by a later bench. The paths are those of M9's build folder, and the values are sha256.

.. code-block:: none

   3b47158af0684804df30f57d156bf91b0922c36fbf295cc2522187b11397ea7c  eco/lane/final.def
   87e92af22ccb10d4cc213a60d935126d7f58a4e5dbbd9042fb7d3b560e7de13e  eco/lane/final.gds
   64b364486250acd73542b0d1ce39579d5ea1cb226648b4d61960dbd0d14d3b4d  eco/lane/final.v
   9be1c0be09e455613fafbe9c901a99b84d0176e9fc3ed1cd851585e44fbd6421  eco/lane/views/chk_lane_SS.lib
   fa209604450002f388b2dce6a00192576419440eb93f3d815172ff70166b4895  eco/lane/views/chk_lane_TT.lib
   75db3b1fb3c4971364a4f88fbd326cb306034b453e7751f2feffee7635061eaa  eco/lane/views/chk_lane_FF.lib
   c16004f9410a7cacaebef4a06e067e4fd51a5872a5558252efbf9bd99722f961  eco/lane/views/chk_lane.lef
   294b583a0ebb30153204ee03403d5a1dcc7489660248a7667ab8b6157063a575  eco/lane/synth/synth.v
   23ece3afc1a16b5df7bc6fbf4a5074cd502fe5bb2204763c0a6c7cb629711f75  eco/top/final.def
   5a05b87eadf15c9326d747edf6072f3668f13fd417f6403acee5deb5e6da3302  eco/top/final.gds
   43acc2d9ad1f282af38307b25e1c4695c26cadbaa6e2d03468fd6b8d3562ef24  eco/top/final.v
   2ea86ea9041f7f5df6c6174e312b6efd492221ba42f27ff4168185dce5aeb2ed  eco/top/strip/chk_top_SS.lib
   3acbebbff2a7e2ff349bc1a1d60acb3eb8a446641b45dee95c57bf2c45c84c3b  eco/top/strip/chk_top_TT.lib
   76db0b544fe08449febe8d237d8f3cb71aff438fe350fbb10c294b3321081a78  eco/top/strip/chk_top_FF.lib
   5b57c86236c502701d1c587064f5779e0450c4b4803f55c701aa3e92e4fbd9cb  eco/top/strip/chk_top.lef
   773f02ad1453d0df0b9309f0e6c0998c0e96c9abf69b72620972effcb7d7c80b  eco/top/synth/synth.v
   6238b479bf718bb6a780acde7ac57935280aa86cbd535f09b2a62059512979e2  signoff/chk_lane_1_4/layout/final.v
   49ae9797de118411b2c7eccf019c8a7180848cf13b429151730c1e9b16ae0fd7  signoff/chk_top_1_4/layout/final.v

The hand-off views of H8 are listed with their md5 in M9's build/handoff/manifest.csv, and the GDS files there are the merged streams (lane 1a57c82f, top 186843b7 in md5).

Release 1.3
-----------

Release 1.3 is commit bffa743. The lane is unchanged. The top's grid moves the spine's M5 straps off the lanes' port pins and joins each strap to every second rail, each stream's ports stand over its lanes' ingress pins, the top's global route holds back the spine's counted shares, and ``REVISION`` is 0x03 (runs/band.rst, The spine's straps, ports and shares). The bench adds runs for review cases R5-6 and R6-5 and checks for the three surviving mutants (runs/bench_b6.rst). GDS files are now written without date stamps, so a layout streamed again is the same file.

Run M7 ran ``make THREADS=6 signoff`` on a clean checkout of commit b4a57d7. Both levels gave SIGNOFF PASS with their ``record`` check, and the flat timing and the own checks passed, but the strip check failed the north ports against the middle fifth of the edge (``pins: 174 faults``), since the streams' ports now stand over their lanes. Commit bffa743 holds them to the middle third, and the specification says so. Its final DEFs and GDS files were the same files, byte for byte, as those of runs L14 and T53 in the project's build.

Run M8 ran ``make THREADS=8 signoff`` once on a clean checkout of commit bffa743, with an empty build folder, in 66 minutes (3,952 s, with DRC draws sharing the machine):

.. code-block:: none

   SIGNOFF PASS chk_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chk_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat: 411 passed, 0 failed
   scan_shift: 366 passed, 0 failed
   reset_xcheck: 11 passed, 0 failed
   PASS lane: 18.7% SLVT (3028 of 16153 cells), limit 32%
   PASS top: 2.3% SLVT (205 of 8945 cells), limit 32%
   PASS strip: 16.7% SLVT (12317 of 73557 cells), limit 32%
   bist_gl: 37 passed, 0 failed
   own-checks: 4 passed, 0 failed
   signoff: 6 passed, 0 failed

Its final DEF and GDS of each level are the same files, byte for byte, as those of M7, L14 and T53 (lane GDS sha256 31f03949, top 26612e3b). The flat timing of M8 is run F6: worst setup +73.2 ps at SS inside each lane copy and +76.5 ps at the top's own registers, worst hold +1.0 ps at FF at the top's own registers (+4.7 ps in release 1.2), where the top's own sign-off reads +9.9 ps.

``signoff run --release`` on M7's build, whose layouts are the same files, gave SIGNOFF PASS on the lane (run V11, -j 3) and on the top (run V12, -j 4). Run H6 ran ``make THREADS=8 handoff`` on M8's build: 27 views built and each read back once (``handoff: 27 views of run local at commit bffa743``).

DRC coverage
~~~~~~~~~~~~

Sign-off's drc reads a draw of windows each run: the die is cut into equal cells, 22 by 5 on the lane (9.74 by 9.99 um) and 45 by 12 on the top (9.79 by 9.36 um), and a draw takes 36 or 108 of them, favouring those with more wire segments. flow/drc_tiles.py reads each drawn window file, finds its cell (at least 95.8% of a file's shapes lie within 1 um of one cell, in all but two files, which count for their majority cell alone), checks each draw's report, and measures each cell's and each 10 um tile's signal wire from the final DEF. runs/drc_windows_1_3.csv lists every window of every draw with its cell and majority tile, and the maps below show each die read (green), unread with a tenth of the densest tile's wire (red), unread with less (orange), over a macro (grey-blue) and supply only (grey).

The lane's final DEF is the same file as L12's (sha256 a04b7e11), so its draws of release 1.2 count: they read streams of that DEF with date stamps, and a stream of the same DEF differs from release 1.3's only in them. The top's draws all ran on release 1.3's GDS. Every draw passed with no violation.

.. list-table::
   :header-rows: 1

   * - Level
     - Draws
     - Window cells drawn
     - Cells with a tenth of the densest cell's wire, drawn
     - 10 um tiles with a tenth of the densest tile's wire, read whole
   * - Lane
     - 25 (the default and seeds 2 to 25)
     - 91 of 110
     - 88 of 101
     - 75 of 101
   * - Top
     - 23 (the default and seeds 2 to 23)
     - 512 of 540
     - 96 of 97
     - 54 of 54

The goal, every 10 um tile with a tenth of the densest tile's signal wire read at least once, is met at the top and not at the lane. The top's unread tiles are 88 over the lanes, whose own layout the lane's draws read, 6 that hold only supplies (x 323 to 411 um in the spine's top row) and 2 with less than a tenth (c21 r0 and r1, in the channel), and one dense window cell (c26 r10, over ``u_lane1``, where the top's port wires run on M7) was never drawn. At the lane 26 dense tiles and 13 dense window cells are unread, most of them over the memories, where the wires are long and straight, so that the window holds few segments and the draw seldom picks it; the lane's 6 other unread tiles lie mostly under a macro. Reading them would take many more draws at about ten minutes each, which were not run. The draws C1 to C4 and C7 to C26 are the lane's (seeds 2 to 25), C27 to C48 the top's (seeds 2 to 23).

.. image:: ../doc/images/drc_coverage_lane_1_3.png
   :alt: DRC coverage of the lane, release 1.3

.. image:: ../doc/images/drc_coverage_top_1_3.png
   :alt: DRC coverage of the top, release 1.3

Release 1.2
-----------

Release 1.2 is commit f805b25. It moves the lane's ports east of its macro row, carries a gear write's data to the macros on the ingress wires, holds back in the lane's global route the shares of each layer that detailed routing cannot use in the band, keeps the spare flops out of repair and fixes the spare cells after detailed placement, and sets ``REVISION`` to 0x02 (runs/band.rst, runs/bench_b5.rst, runs/eco_readiness.rst). Later commits change only documents and run records.

Run M5 ran ``make THREADS=8 signoff`` on a clean checkout of commit 43bfaf3, the same design with the shares of release 1.1 held back: both levels gave SIGNOFF PASS with their ``record`` check, the flat timing passed 411 items and the own checks 4 (``signoff: 6 passed, 0 failed``). The shares were then counted again on the new lane (runs K46 to K50), which changed the layout, so M5 stands only as the clean build of that intermediate design.

Run M6 ran ``make THREADS=8 signoff`` once on a clean checkout of commit f805b25, with an empty build folder, in 54 minutes (3,249 s, with other runs sharing the machine):

.. code-block:: none

   SIGNOFF PASS chk_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chk_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat: parasitics build/signoff/chk_lane/parasitics: SS, TT and FF are equal byte for byte, sha256 056d7270f5e5e01e
   flat: parasitics build/signoff/chk_top/parasitics: SS, TT and FF are equal byte for byte, sha256 401e5c8529ebd034
   flat: 411 passed, 0 failed
   scan_shift: 366 passed, 0 failed
   reset_xcheck: 11 passed, 0 failed
   PASS lane: 18.7% SLVT (3028 of 16153 cells), limit 32%
   PASS top: 8.0% SLVT (687 of 8616 cells), limit 32%
   PASS strip: 17.5% SLVT (12799 of 73228 cells), limit 32%
   bist_gl: 37 passed, 0 failed
   own-checks: 4 passed, 0 failed
   signoff: 6 passed, 0 failed

Both sign-offs passed their ``record`` check against the figures of runs L12 and T17, and the final DEF of each level is the same file as that of L12 and T17, byte for byte. The flat timing of M6 is run F5 (doc/integration.rst, Flat timing): 411 items passed, worst setup +54.2 ps at SS at the top's own registers, +73.2 ps inside each lane copy, worst hold +4.7 ps at FF at the top's own registers.

``signoff run --release`` on M6's build then gave SIGNOFF PASS on the lane (run V9, -j 4) and on the top (run V10, -j 6), with nothing open (runs/excerpts/release_V9_V10.txt). Run H5 ran ``make THREADS=4 handoff`` on the same build: 27 views built and each read back once, in 104 s (``handoff: 27 views of run local at commit f805b25``).

The drc group was run again on each level's release layout with other draws of windows, each in a folder of its own (``signoff run ... --only drc --seed N``). Each draw reads 36 of the lane's 110 windows or 108 of the top's 540. flow/drc_windows.py gives each window's box from the files that the run keeps, as far as they show it.

.. list-table::
   :header-rows: 1

   * - Level, run
     - Draw
     - Result
     - Markers in rules that stock blocks break too, not judged
   * - Lane, L12
     - the default
     - PASS, 0 violations
     - 27,393
   * - Lane, C1 to C4
     - ``--seed`` 2, 3, 4 and 5
     - PASS, 0 violations in each
     - 26,483, 26,317, 26,225 and 26,667
   * - Top, T17
     - the default
     - PASS, 0 violations
     - 166,079
   * - Top, C5 and C6
     - ``--seed`` 2 and 3
     - PASS, 0 violations in each
     - 165,515 and 163,819

By the windows' boxes that flow/drc_windows.py reads from each run's window files, the five lane draws cover about 58 of the lane's 110 windows, most of them drawn two to four times, and the three top draws about 171 of the top's 540, about half of the drawn windows in the spine and the rest over the lanes. The boxes are those of the shapes in each window file, so a window with few shapes shows a smaller box, and the counts are estimates. runs/drc_windows_1_2.csv lists every window of every draw with its box. The other windows of each die are unchecked: about 52 of the lane's and 369 of the top's. The lane's GDS was the layout of L12, whose final DEF is the one of M6; the top's was that of T17, likewise.

Release 1.1
-----------

Release 1.1 is commit a427464. It adds the spare cells, the identity register, the grid fix beside the FIFO's pins and flat timing at every corner (runs/eco_readiness.rst, runs/band.rst, runs/flat_timing.rst). Later commits change only documents and run records.

Run M3 ran ``make THREADS=8 signoff`` on a clean checkout of commit e549109 in 37 minutes. Both levels gave SIGNOFF PASS with their ``record`` check passed, and the own checks passed, but the flat timing failed its 18 parasitics items: the open outputs of the 962 spare gates and of the 8 unused revision tie cells drive no load and have no wire, so the check counted them as drivers without parasitics (``flat: 393 passed, 18 failed``). Commit a427464 counts a driver whose net reaches no load apart; half a lane's extraction left out still fails the check with 35,252 drivers. Run V3 had given SIGNOFF PASS on M3's lane with ``--release``; V4, on M3's top, was stopped when M3 was superseded.

Run M4 ran ``make THREADS=8 signoff`` once on a clean checkout of commit a427464, with an empty build folder, in 37 minutes (2,242 s):

.. code-block:: none

   SIGNOFF PASS chk_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chk_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat: parasitics build/signoff/chk_lane/parasitics: SS, TT and FF are equal byte for byte, sha256 f0e191cd18b1d737
   flat: parasitics build/signoff/chk_top/parasitics: SS, TT and FF are equal byte for byte, sha256 fc2fcd330ed719e7
   flat: 411 passed, 0 failed
   scan_shift: 366 passed, 0 failed
   reset_xcheck: 11 passed, 0 failed
   slvt_share: 3 passed, 0 failed
   bist_gl: 37 passed, 0 failed
   own-checks: 4 passed, 0 failed
   signoff: 6 passed, 0 failed

Both sign-offs passed their ``record`` check against the figures of runs L9 and T10, and the lane's detailed route went through the same violation counts as L9's (6,506, 3,137, 551, 164, 0). The flat timing of M4 is run F3 (runs/flat_timing.rst). Its worst figures for the strip, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, check
     - SS
     - TT
     - FF
   * - func setup
     - +40.0
     - +125.0
     - +146.4
   * - func hold
     - +13.5
     - +9.7
     - +4.6
   * - bist setup
     - +40.0
     - +125.0
     - +146.4
   * - bist hold
     - +13.8
     - +9.8
     - +4.6
   * - shift setup
     - +836.7
     - +876.0
     - +897.4
   * - shift hold
     - +14.5
     - +9.8
     - +4.6

The worst hold at FF, +4.6 ps, is at the top's own registers, whose hold at the top's sign-off was +9.7 ps with the lanes' views; inside each lane copy hold is +9.5 ps at FF and setup +40.0 ps at SS. The places of the spare groups had +60.1 ps of setup at SS at each resolve loop, +134.5 ps at each lane's ring station, +81.0 ps at the arbiter, +438.6 ps at the top's station and +4,459.4 ps at the ring root, in func.

Runs V5 and V6 ran ``signoff run --release`` on each level of M4's build, and run H3 ran ``make THREADS=4 handoff`` on it, in 109 seconds:

.. code-block:: none

   SIGNOFF PASS chk_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chk_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan report: 10 chains, 2882 flops, 0 on no chain, 0 failures, in build/handoff/chk_lane_scan.txt
   scan report: 48 chains, 1749 flops, 0 on no chain, 0 failures, in build/handoff/chk_top_scan.txt
   read-back: build/handoff/chk_top.gds, top cell chk_top, 193 cells, 4 x chk_lane with the lane's 307023 instances and 233362 shapes
   handoff: 27 views of run local at commit a427464e3ae329a0a85e3cd7b535b1a45dc4a71a in build/handoff/manifest.csv

The scan reports count the spare flops on their chains (16 in the lane, 10 at the top). The manifest names the run ``local`` because H3 set no run name. The excerpts are in runs/excerpts/make_signoff_M4.txt and runs/excerpts/release_V5_V6.txt.

What was not run for release 1.1: the kit's whole DRC deck on either GDS (sign-off samples windows), a metal-only change with the spare cells, and any timing with the memories' slow or fast views, which the kit does not have.

Release 1.0
-----------

Release 1.0 is commit ece2d2a. Later commits change only documents and run records.

Run M2 ran ``make THREADS=8 signoff`` once on a clean checkout of that commit, with an empty build folder, in 54 minutes. It rebuilt both levels from the RTL to GDS, ran both sign-offs, the flat timing across both levels and the project's own checks:

.. code-block:: none

   SIGNOFF PASS chk_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chk_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat: 126 passed, 0 failed
   scan_shift: 366 passed, 0 failed
   reset_xcheck: 11 passed, 0 failed
   slvt_share: 3 passed, 0 failed
   bist_gl: 37 passed, 0 failed
   own-checks: 4 passed, 0 failed
   signoff: 6 passed, 0 failed

Both sign-offs passed their ``record`` check, so the layouts came out with the figures of runs L8 and T6 (runs/signoff.csv); the lane's final DEF was identical to that of run L8. Run H2 then ran ``make handoff`` on the same build, in 2 minutes 17 seconds:

.. code-block:: none

   scan report: 10 chains, 2866 flops, 0 on no chain, 0 failures, in build/handoff/chk_lane_scan.txt
   scan report: 48 chains, 1739 flops, 0 on no chain, 0 failures, in build/handoff/chk_top_scan.txt
   read-back: build/handoff/chk_top.gds, top cell chk_top, 196 cells, 4 x chk_lane with the lane's 310827 instances and 241320 shapes
   handoff: 27 views of run H2 at commit ece2d2a5490c8d9e5940fdd7b7a33815db820388 in build/handoff/manifest.csv

Runs V1 and V2 ran ``signoff run --release`` on each level of that build:

.. code-block:: none

   V1: SIGNOFF PASS chk_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   V2: SIGNOFF PASS chk_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures of release 1.0
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top with four lanes
   * - Setup at SS, worst mode
     - +10.7 ps
     - +22.1 ps (flat across both levels: +22.1 ps; inside each lane copy +27.4 ps)
   * - Hold at FF, worst mode
     - +9.5 ps
     - +9.5 ps (flat: +9.5 ps)
   * - Static drop, VDD and VSS
     - 0.44%, 0.38% of 0.5%
     - 1.26%, 1.18% of 2.0%
   * - Power at the sustained workload (estimate)
     - 48.1 mW
     - 197.3 mW
   * - Cells at synthesis, placed
     - 12,861, 16,168
     - 6,654, 8,542; 73,214 placed in the strip
   * - Outline
     - 214.272 x 49.95 um, 10,703 um2
     - 440.424 x 112.32 um, 49,468 um2, width over height 3.921
   * - SLVT share
     - 20.0%
     - 11.1%; strip 19.0%

What was not run: the kit's whole DRC deck on either GDS (sign-off samples windows), hold at SS, setup at FF and the TT corner in the flat run (each level's sign-off covers them), and any timing with the memories' slow or fast views, which the kit does not have.
