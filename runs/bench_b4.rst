Identity register in the bench (run B4)
=======================================

Run B4 took the bench through the RTL with the identity register (commits e45c56b and 8e8930d). The new run ``+test=identity`` reads ``ID`` at ring address 0x0006 and checks the response's error flag at every access:

- after power-up with the core running, ``ID`` reads 0x4348_4B01 and the neighbouring top registers read as the interface says (``INFO``, ``BIST_CYCLES``, the unmapped 0x007);
- five writes to ``ID`` are answered with data 0 and no error, and change nothing;
- ``ID`` is read between lane accesses, a refused broadcast read, a missing station and a refused BIST start, and offset 0x006 of other stations is not ``ID``;
- with the core domain held in reset, ``ID`` reads and writes without error while ``INFO`` and a lane register return error;
- ``ID`` is the first access after ``ring_rst_n`` is released, with the read offered at the release or one or three cycles after it, with the core running or in reset, and a ring reset cuts an ``ID`` read at three points;
- ``ID`` answers in one ring clock cycle against 25 for ``INFO``, so it is answered at the ring root.

The ``resets`` run now reads ``ID`` first after each of its 120 ring reset releases, and ``ring`` reads it after a write.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make sim``, all 14 runs
     - 14 passed, 271 s with the build
   * - ``identity``
     - pass, 104 ring accesses in 18.1 us
   * - ``resets``
     - pass, 773 ring accesses, ``ID`` first after 120 releases
   * - ``ring``, ``bist`` and both fault runs
     - pass, BIST in 2,566 cycles
   * - four-state simulator: ``identity``, ``resets``; random start, seed 1
     - pass
   * - sign-off's design, bench and coverage groups
     - 14, 16 and 3 items passed; 99.657% of lines, 99.351% of branches

The checks were seen to fail on the RTL before the change (``ID`` read 0 and took 25 ring cycles) and on four mutants of the new ring root in a scratch copy: the decode ignoring the station, the error flag set on ``ID``, a wrong revision bit, and ``ID`` answered at the root only after the first access following reset. Each was caught by ``identity``, and the last two by ``resets`` as well.

The identity run stands outside the design's list of twelve runs, as an extra bench run of the top's sign-off, so sign-off judges it through coverage and mutants only. Not run in B4: sign-off's mutants and gate-level groups, which runs L9 and T10 ran on the layouts.
