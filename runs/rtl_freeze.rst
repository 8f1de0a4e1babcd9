RTL freeze
==========

The RTL is frozen at commit 3550797. Its last changes each came from a report or a test:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 7994be2
     - the arbiter asserts the descriptor port's ready latency
     - the design review's duplicate-descriptor case (DR-3) asked for an assertion on the port rule, which the bench cannot see
   * - 3550797
     - the ring root resets its response's error flag
     - the four-state reset check found ``ring_rsp_error`` unknown from reset to the first response

The runs that followed (L6, T4 and the flat timing) found nothing else in the RTL to change. Two crossings at the top stood on written reasons rather than on their structure (Top to GDS and its sign-off runs) until the changes after the freeze below.

From this commit on, an RTL change needs a reason from a report, a review or a failing test, and its record here.

At freeze the strip outline is 420.552 x 119.34 um (50,189 um2), derived in the specification (Floorplan) from the lane's 53% utilization: lanes of 205.2 x 52.11 um, a 10.152 um channel and a 15.12 um spine.

Changes after the freeze
------------------------

Each change below has its reason and the test that covers it. The figures come from run R1: the frozen RTL and the changed one, each synthesized at both levels, with sign-off's crossings, design, bench, coverage and gate-level checks on the changed one.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Test
   * - A lane refuses a ring write of a value below 9 to ``MIN_SIZE`` or ``MAX_SIZE``. The register keeps its value and the response has ``error`` set, also through address 15, because ``chk_lane_regs`` now drives the lane station's ``core_error``.
     - The specification (Cut rules) let such values be written although a lane can then lose descriptors. The run ``test=size_limits`` fails on the frozen RTL: ``lane 0 MIN_SIZE write of 00000008 (write of 1000): ok, expected error``.
     - ``test=size_limits`` passes, with writes below 9 refused through one lane's address and through address 15, and traffic at sizes of 9, 63, 64 and 131,071.
   * - ``u_regs.core_error`` loads only at the access edge (``u_regs.access``, one ``clk`` edge after the synchronised request), no longer at every edge.
     - The top's sign-off found the crossing from the held frame into ``core_error`` unlisted in run T2, and T4 passed only with the scheme ``other``. Without that entry the frozen RTL fails: ``u_regs.core_error takes u_station.frame_addr with no select, enable or clock gate that follows from a listed synchroniser out of ring_clk``.
     - Sign-off's crossings check takes it as ``qualified``, and the ``other`` entry is gone. A refused BIST start still answers with ``error`` in ``test=ring``.
   * - Each reset synchroniser's test bypass is one kept ``AO22x1_ASAP7_75t_L`` behind the wrapper ``chk_reset_mux``, with ``test_mode`` on one AND term and its inverse on the other. The kit has no 2:1 mux cell.
     - Synthesis built the bypass as an OA222 with a consensus term on the raw reset, so the crossings check found ``rst_n`` and ``ring_rst_n`` reaching 894 registers and lane pins in func and 891 in bist, which T4 listed as ``other``.
     - The crossings check finds each raw reset only at its synchroniser's first stage in func and bist, and the ``other`` entry is gone. The bypass itself is used by the capture segment of ``test=resets``, with traffic and ring accesses under bypassed resets.
   * - The ring root answers ``ID`` (ring address 0x0006) itself in the ``ring_clk`` domain and sends no frame. A read returns 0x4348_4B01 without ``error``, and a write is ignored and answered with data 0 and no ``error``. Each ``REVISION`` bit comes from its own ``chk_revision_bit``, which holds a kept tie-high and a kept tie-low cell and takes its output from one of them. Every other address keeps its ready and response timing.
     - Release 1.1 prepares the layouts for metal-only fixes (specification, Spare cells and revision), and software must be able to tell such layouts apart. Moving one bit's output wire from one tie cell to the other is a metal-only change, so both cells of every bit stay in the netlist.
     - ``test=ring`` reads ``ID`` after a write, and ``test=resets`` offers an ``ID`` read as the first access after each of 120 ring reset releases. The synthesized top holds the 16 cells ``u_ring_root.g_revision[i].u_bit.u_tie_high`` and ``u_tie_low``, eight of them driving nothing. With each bit's wire moved to the other cell in that netlist, ``test=ring`` reads 0x4348_4BFE, so synthesis folded none of the bits into a constant.
   * - Release 1.4, a metal-only change: a lane refuses a ring write of a value below 64 (bits 16:6 all zero) to ``MIN_SIZE`` or ``MAX_SIZE``, in place of below 9, and ``REVISION`` is 0x04. The change is eco/rtl.patch on release 1.3's rtl/.
     - Run B7: on release 1.3 the bench's ``small_sizes`` writes sizes of 9, 32 and 55, which the lanes take, and the streams lose the cut-latency bound (524, 499 and 495 cycles against 16) and the rate (2.16, 6.02 and 7.95 bytes a cycle against 8). The least size that holds is 56.
     - ``small_sizes`` passes on the patched RTL, its writes refused; ``size_limits`` refuses 63 and takes 64 through one lane and through address 15, and six refused writes of 63 under traffic change nothing (run B7).
   * - Release 1.5 takes release 1.4's change into rtl/: ``SIZE_FLOOR`` of ``chk_lane_regs`` is 64 and ``REVISION`` 0x05, and both levels are laid out again.
     - Run B7, as for release 1.4. The released function stood in eco/ as patches on release 1.3's rtl/, so a synthesis of rtl/ took sizes below 64.
     - ``make sim`` passes 17 of 17 runs, ``small_sizes`` and ``size_limits`` among them, and sign-off's bench, coverage and mutants pass at both levels on rtl/ (runs B8, L18, T60).

The crossings check has no layout to read before the next layout run, so R1 gave it each level's synthesized netlist with every flop swapped for its scan twin, and every scan input tied to one scan port in place of the stitched chains. In shift mode the check searches nothing, so no entry is needed for the bypass there. The same entries on the frozen RTL fail as quoted above.

.. list-table::
   :header-rows: 1

   * - Figure (run R1)
     - Frozen RTL
     - Changed RTL
   * - Lane cells at synthesis
     - 12,574 (2,865 registers)
     - 12,870 (2,866 registers)
   * - Lane area at synthesis, with the macros
     - 7,726 um2
     - 7,742 um2
   * - Top cells at synthesis
     - 7,030 (1,739 registers)
     - 6,658 (1,739 registers)
   * - Top area at synthesis
     - 978 um2
     - 957 um2
   * - ``AO22x1_ASAP7_75t_L`` behind a reset bypass
     - none (two OA222 cells)
     - ``u_core_reset.u_bypass.u_cell``, ``u_ring_reset.u_bypass.u_cell``
   * - Top crossings
     - FAIL, 6 of 9 items
     - PASS, 9 of 9 items
   * - Lane crossings
     -
     - PASS, 8 of 8 items
   * - Bench runs (the bench with ``test=size_limits``)
     - 12 of 13 pass
     - 13 of 13 pass, also in the four-state simulator
   * - Coverage of the design's twelve runs
     -
     - 99.5% of lines, 99.0% of branches
   * - Gate-level runs of the synthesized netlist
     -
     - 24 of 24 pass at each level

The lane has no test bypass: it registers both resets once at its edge and synchronises its core reset into ``ring_clk`` with a plain ``chk_sync``, so its netlist holds no bypass cell. The top's cell count fell by 5% because synthesis now takes each reset as the output of one cell and maps it as a synchronous reset on 781 registers, against 17 before, where the bypass had been spread into each register's logic. The lane's count rose by 2% in small cells, with its area up 0.2%.

Not checked in R1: the layout of either level, so whether the layout keeps each bypass as one AO22 cell is open until the next layout run, and the mutants, which take new sites in the changed lines.

The ``ID`` change came after R1 and has no figures in the table above. The top's synthesis of it gave 6,815 cells (1,739 registers) and 966.2 um2, against 6,658 cells and 957.2 um2 from the same script on the RTL before it. A trial build with ``ID`` as a plain constant, without the tie cells, gave 6,708 cells and 964.8 um2, so most of the difference in count is synthesis settling on another structure at the same 1 to 2 ps of slack, not the 16 tie cells. Sign-off's checks, the layout and the mutants have not been run on this change.

Release 1.2 changes one line of RTL: ``REVISION`` becomes 0x02, because the lane's ports move and every later layout takes a new value (specification, Spare cells and revision). The band's record (runs K22 to K25) gave the reason for a second change that was tried and not taken: a stage of match registers for the mask tests, so that only 16 match bits would leave the macro row. It made the lane's detailed routing worse (3,502 and 33,292 violations left, against none without it), so that stage stays out.

The band's record (runs K34 to K41) gave the reason for the second line that changed: the lane's input register takes a gear write's data at the access edge, which takes no beat, and feeds every macro's write data, in place of the lane registers' own 64-bit bus along the macro row (specification, Gear table access). The function is the same at every port: ``make sim`` passes all 14 runs, the model's cases pass, and sign-off's bench, coverage and mutants pass at both levels (runs L11 and T14; the lane's mutants 30 of 30 and 20 of 20, the top's 28 of 30 and 19 of 20 with the three survivors of release 1.1). Synthesis gives the lane 12,686 cells against 12,861, because the lane registers' write data no longer fans out to the eight collars.

Release 1.3 changes one line of RTL: ``REVISION`` becomes 0x03, because the top's layout is new (specification, Spare cells and revision). The top's grid, ports and global route changed for the spine's routing margin (run record of the band, The spine's straps, ports and shares), and the lane is unchanged. ``ID`` reads 0x4348_4B03 in ``test=identity``, ``test=ring`` and ``test=resets``.

Release 1.4 is the first metal-only change, so its RTL change stood in eco/rtl.patch and rtl/ stayed at release 1.3, from which make rebuilt the base layout exactly. Release 1.5 applies that patch to rtl/ with ``REVISION`` 0x05. ``SIZE_FLOOR`` of ``chk_lane_regs`` becomes 64 and ``REVISION`` 0x04. The layout makes the same change with one spare AO21 of the lane (doc/integration.rst, Metal-only changes), and sign-off's equivalence compares the changed netlists with the patched RTL (runs L15 and T54). The section below argues the floor of 9 of release 1.3; the specification (Descriptor queue, Latency) gives the argument for 64.

Other size combinations
~~~~~~~~~~~~~~~~~~~~~~~

With ``MIN_SIZE`` and ``MAX_SIZE`` both at least 9, every cut ends a chunk of at least 9 bytes. A beat without ``tlast`` then makes at most one descriptor, a ``tlast`` beat makes two only after an earlier beat of its own file, and the first beat of a file makes none unless it ends the file. So between two beats that make two descriptors lies one that makes none, and seven consecutive beats make at most 8 descriptors, whatever the order of the three sizes and wherever ``NORMAL_SIZE`` lies, since ``NORMAL_SIZE`` only chooses the mask. This is the bound that the queue's headroom rests on (specification, Descriptor queue). The hold register is not overwritten either. A cut and a tail in one beat while the hold register still waits for the FIFO would need an unbroken run of beats with descriptors back to an earlier tail, and after a tail only one-beat files keep such a run going, which cannot close two chunks. A search over all beat sequences for sizes of 1 to 19 finds more than 8 descriptors in seven beats only for a size of 7 or less. A size of 8 keeps both bounds as well, so the floor of 9 leaves one value of margin.
