Size register limits and the surviving mutants
==============================================

Run B3 tests the refusal of small sizes, which the lane registers gained after RTL freeze (Newtown-CHK interface, Register ring), and takes another look at the three mutants that survived run B2. It ran on commit 4927895, whose lane registers refuse small sizes, with the bench of the next commit, in Verilator and the four-state simulator, and sign-off's design, bench, coverage and mutant checks ran on the same files (``signoff run signoff/chk_top.toml --only design,bench,coverage,mutants``). The failing case below ran on the frozen RTL of commit e404209.

The size_limits run
-------------------

A lane refuses a write to ``MIN_SIZE`` or ``MAX_SIZE`` whose bits 16:0 are below 9, answers with ``error`` and keeps the old value. The run ``+test=size_limits`` writes each of the three sizes through each lane's address and through the broadcast address with 8, 9, 63, 64, 131,071, 0, 1, ``0x0001_0008``, ``0xFFFE_0008``, ``0x0002_0009`` and ``0xFFFF_FFFF``, and reads back all twelve size registers after every write. The lanes hold distinct values before each series, so a refused broadcast shows every lane keeping its own. ``NORMAL_SIZE`` takes every value.

Six phases of traffic then run on all four streams, every descriptor checked against the reference model and the counters read after each phase. Each phase also sends refused writes, so that a value that slipped through would change the chunks:

.. list-table::
   :header-rows: 1

   * - Phase
     - ``MIN_SIZE``
     - ``NORMAL_SIZE``
     - ``MAX_SIZE``
     - Masks (strict, loose)
     - Refused writes
   * - 1
     - 9
     - 9
     - 9
     - 0, 0
     - ``MIN_SIZE`` 8 to all lanes, ``MAX_SIZE`` 8 to lane 1, ``MAX_SIZE`` ``0x0002_0008`` to lane 3
   * - 2
     - 9
     - 64
     - 131,071
     - 2 and 1 random bits
     - ``MIN_SIZE`` 0 to lane 0, 8 to lane 2
   * - 3
     - 9, 63, 64, 131,071 by lane
     - 131,071
     - 131,071
     - 0, 0
     - ``MIN_SIZE`` 8 to all lanes
   * - 4
     - 131,071
     - 131,071
     - 9, 63, 64, 131,071 by lane
     - all ones
     - ``MAX_SIZE`` 0 to all lanes, 8 to lane 2
   * - 5
     - 63
     - 64
     - 64
     - 3 random bits, all ones
     - ``MIN_SIZE`` ``0xFFFE_0008`` to all lanes
   * - 6
     - 131,071
     - 131,071
     - 131,071
     - all ones
     - ``MAX_SIZE`` 8 to all lanes

Phase 6 sends one file of 131,072 + 3s bytes on stream s, so every stream makes one forced cut of exactly 131,071 bytes and a tail. With zero masks every chunk in phases 1 and 3 ends exactly at ``MIN_SIZE``, so a refused 8 that had been taken would shorten every chunk.

The run takes 85,353 beats, 7,182 descriptors and 2,613 ring accesses in 113.4 us of simulated time, 1.1 s in Verilator and 1.2 s in the four-state simulator (``make sim``, ``make sim-fourstate``).

Seen failing
~~~~~~~~~~~~

On the frozen RTL, which takes every value, the run stopped at the first write that should have been refused::

    BENCH FAIL at 3153.317 ns: lane 0 MIN_SIZE write of 00000008 (write of 1000): ok, expected error
    BENCH FAIL at 3184.317 ns: after lane 0 MIN_SIZE write of 00000008: lane 0 MIN_SIZE ( read of 1000) reads 00000008, expected 00000064

With the size check in place the ``short_files`` run failed in turn, because its segment of forced cuts used ``MAX_SIZE`` 8::

    BENCH FAIL at 22388.317 ns: register write (write of f002): error, expected ok

That segment now uses ``MAX_SIZE`` 9, the smallest value the register takes, with files of 9 to 80 bytes, so that the forced cut moves through all eight byte positions. All thirteen runs then passed in both simulators, as did the three runs from a random start state. Sign-off's bench check passed its twelve runs (16 of 16 items, 13.0 s of simulation), and coverage stayed at 99.5% of lines (579 of 582) and 99.0% of branches (301 of 304).

Where the run is counted
~~~~~~~~~~~~~~~~~~~~~~~~

``make sim`` runs size_limits with the other twelve. Sign-off's bench check takes at most twelve runs, and the design's list was full, so size_limits took the place of the third random seed there, and that seed stands in signoff/chk_top.toml as an extra bench, which sign-off's mutant and coverage checks run and ``make sim`` runs too. The lane's configuration has no extra bench, because an extra bench cannot name the lane's instance.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (e404209, bench of run B2)
     - After (4927895, this bench)
   * - all
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%), 1 more proved equivalent
   * - control
     - 19 of 20 (95%)
     - 19 of 20 (95%)

The mutant ``chk_lane_resolve.v:155`` (``first[8]`` inverted in ``reach_max``), which the ``MAX_SIZE`` 8 segment caught in run B2, is now proved equivalent by sign-off: after a cut at byte 8 the count is 0, and with ``MAX_SIZE`` at 9 or more no byte of the next beat can reach it. Sign-off replaced it with ``chk_lane_resolve.v:139`` (bit 2 of the distance to ``NORMAL_SIZE`` inverted), which ``short_files`` catches. The size check brought a control mutant of its own, ``chk_lane_regs.v:82`` (``!size_refused`` inverted), which the first run that writes a register catches. The new reset bypass cell moved one draw to ``chk_reset_mux.v:13``, which is caught as well.

The same three mutants survive, none killed and none proved equal:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Why it stays
   * - ``chk_bist_seq.v:47``, ``finished[1]`` toggled while busy
     - lane 1's fail bits are lost when all lanes finish on an odd count from the start
     - Every lane runs the same fixed-length March from the same start pulse, so the count is 2,566 in every run, and at that count the mutant keeps lane 1's bits (the run with a fault in lane 1's FIFO passes with it). No legal input moves one lane against the others. A proof would need the relation between the sequencer's count and every lane's March position over 2,566 cycles. With the lanes' done inputs free, as in a proof of the sequencer alone, the mutant does differ, so no proof was tried.
   * - ``chk_clock_gate.v:10``, lane 0's BIST engine's clock gate held open
     - the engine is clocked while idle
     - After reset the engine's registers are at a fixed point, and with ``mbist_mode`` at 0 no start reaches them, so clocking them changes nothing at the ports. The equivalence checker compared the lane's RTL with a synthesised lane that carries the mutant, from reset, with ``mbist_mode``, ``bist_start``, ``test_mode`` and ``scan_en`` held at 0. It gave no answer (exit code 2) within 900 s, nor within 2,400 s with the clock gate taken as an enable. An undecided proof is no pass, so the mutant stays.
   * - ``chk_gear_ram.v:18``, gear macro 1 of lane 0 enabled on bubbles
     - the macro reads in every cycle without a beat
     - The read data reaches the capture register, but no beat and no gear read uses it, so only the macro's pins and its power change. Sign-off sets such a mutant aside when its analysis finishes, and here it did not finish. The equivalence checker compares macros at their pins, so this mutant cannot be proved equal.

For the two mutants that change only internal activity, checkers were bound into the clock gate cell (its test enable against ``test_mode``) and into the gear macro model (the eight macros of a lane read equally, apart from gear reads of the selected one), the only modules that sign-off's mutant runs keep. Every run passed with them on the RTL, but sign-off's design check refused them (``bench/inside: 2 places where the bench reaches inside the design``), so they were removed before they were tried on the mutants.
