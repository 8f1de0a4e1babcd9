Releases 1.3, 1.2, 1.1 and 1.0 (runs M3 to M8, V3 to V12, H2 to H6)
====================================================================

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
