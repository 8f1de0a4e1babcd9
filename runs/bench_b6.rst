Bench for release 1.3 (run B6)
==============================

Run B6 took the bench of release 1.3 through the RTL of release 1.3 (commit b508f13), whose only RTL change is ``REVISION`` 0x03. Two runs were added for the design review's open cases, and three checks for the top's surviving mutants.

- ``gear_reset`` (review R6-5) locks ``ring_clk`` to a whole number of ``clk`` periods and finds a gear write's access cycle at the ports: the write takes the lane's input register for one cycle, so the stream's ``tready`` falls in exactly that cycle. Four calibration writes must agree. It then asserts ``rst_n``, ``ring_rst_n`` and both together in each cycle from eight before the access to three after it, at a ring of 2 and of 11 ``clk`` periods (72 resets), and checks the response, that the entry holds the old or the new value in all eight macros (read through ``GEAR_READ_SEL``), and that the first access after the reset is served. The access and its neighbours lie inside the window, since the reset reaches the lane in three edges and the entry was seen to change from old to new between the fourth and the third cycle before the access.
- ``register_switch`` (review R5-6) writes each mask half, a mask and a size, and broadcasts to address 15 while all four streams run, with sizes of 64 and more. For each lane and write it keeps every state that a switch edge inside the request's window could give, drops each at the first descriptor it does not predict, and fails when none is left. After each phase one state must remain, and the seven registers read back must match it. The window is stated in the interface (Lane registers).
- Each ``bist`` run checks ``BIST_STATUS`` and both ``BIST_FAIL`` registers while BIST runs, and starts a second March while every lane still holds ``bist_done``, which must give the same fail bits and ``BIST_CYCLES``. The plain ``bist`` run also cuts starts with both resets, one ``clk`` cycle later at each of 249 steps, until a start is answered before them.
- ``ring`` reads two entries of each lane at all 16 ``GEAR_READ_SEL`` values after the idle streams have carried new data in every cycle.

The two new runs stand outside the design's list of twelve and are given to sign-off as extra benches, so they count for coverage and mutants and not for the bench check at a release.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make sim``, all 16 runs
     - 16 passed; largest cut latency 15 (``cases``, ``short_files``), 11 in ``workload``, 32.000 bytes a cycle, BIST in 2,566 cycles; ``gear_reset`` 2.9 s, ``register_switch`` 3.4 s
   * - ``make sim-fourstate``, all 16 runs
     - 16 passed
   * - sign-off's bench, coverage and mutants, lane (L14)
     - 16 of 16; mutants 30 of 30 and 20 of 20
   * - sign-off's bench, coverage and mutants, top (T53)
     - 16 of 16; mutants 28 of 30 and 19 of 20; the same three survive

Each new check was seen to fail on a scratch copy of the RTL. Macro 8's write enable also gated by the core reset fails ``gear_reset`` at the third cycle before the access, where ``resets``, ``ring``, ``random`` and ``identity`` pass. The strict mask taken only on bubbles and last beats fails ``register_switch`` at its first write ("fits no edge of the register writes in flight"), where seven other runs pass. A start that does not clear ``done``, ``cycles`` or ``fail`` fails the ``bist`` checks ("BIST_STATUS reads 00000003 while BIST runs", "BIST_CYCLES 5132, expected 2566"), and so does a sequencer clock gate without the reset in its enable. Every macro reading on bubbles with the gear read answered one cycle late fails the ``ring`` check ("lane 0 gear macro 1 entry 140 low half on idle data").

None of the three surviving mutants is killed: sign-off's own compiled mutants 9, 17 and 90 pass the ``bist``, ``bist`` with the FIFO fault and ``ring`` runs. Their reasons are in doc/integration.rst (Known weaknesses). The specification now states the rules that the last two break, a clock gate closed while its BIST logic is idle (Clocks) and a macro enabled only for an edge that uses it (Power), and that a start clears the previous result (Memory BIST).

Known misses and limits:

- A strict mask taken one cycle late for bytes 5 to 8 survives ``register_switch``: the mixed beat nearly always gives the descriptors of a legal switch one beat earlier or later.
- ``gear_reset`` checks that no other entry changed only by reading each entry once from one macro at the end, and by the traffic's descriptors. With both resets, it releases ``rst_n`` first.
- Not run in B6: the random-start runs on the final bench (they passed 3 of 3 on the bench before its last wording change).
