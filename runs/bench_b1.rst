First sign-off of the bench at the top
======================================

Run B1 ran sign-off's lock, design, bench, coverage and mutant checks on ``chk_top`` at commit b94b78a (``signoff run signoff/chk_top.toml --only lock,design,bench,coverage,mutants``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design
     - pass
   * - bench
     - pass, 12 of 12 runs in 45 s of which 15 s simulate
   * - coverage
     - pass
   * - mutants
     - fail: 24 of 30 caught (80%, bar 85%); 20 of 20 in control logic

Figures of the bench: ``bench_bytes_per_cycle`` 32.0, ``bench_max_cut_latency_cycles`` 15 (the 8-descriptor burst of the ``short_files`` run), ``bench_max_bist_cycles`` 2,566.

The survivors show where the bench is weak::

    rtl/chk_lane_resolve.v:137: bit 1 of '{1'b0, count_now} - {1'b0, size}' stuck at 1 ... reach_normal
    rtl/chk_bist_seq.v:47: bit 1 of the value after 'end else if (busy) begin' inverted ... finished
    rtl/chk_lane_hash.v:41: bit 59 of 'x ^ y' stuck at 1 ... u_lane2.u_hash.g_byte[2].u_adder.a
    rtl/chk_clock_gate.v:10: u_lane0.u_bist.u_clock_gate.test_mode stuck at 1 at pin SE
    rtl/chk_reset_sync.v:21: u_ring_reset.rst_n_in inverted in 'test_mode ? rst_n_in : rst_n_synced'
    rtl/chk_lane_resolve.v:155: u_lane2.u_resolve.first[8] inverted ... reach_max
    rtl/chk_gear_ram.v:18: u_lane0.u_gear_1.func_ce stuck at 1 (control draw)

Every mask of the bench and of the model's cases lay below bit 48, so hash bits 48 to 63 were never observed. No run entered test mode, so the reset synchronisers' bypass was never exercised. The size boundaries were not met at every byte position on every stream, and each mutant sits in one lane only. These become better tests; the design stays as it is.

Run B2: better tests
--------------------

Four checks were added to existing runs, so the run count stays at twelve (14.4 s together in Verilator):

- ``short_files`` steps ``NORMAL_SIZE``, ``MIN_SIZE`` and ``MAX_SIZE`` so that each cut falls at every byte position on every stream, with and without idle gaps, and runs ``MAX_SIZE`` 8 with files short enough that no queue overflows.
- ``short_files`` and the random runs use mask bits from 48 to ``HASH_WIDTH`` - 1, read from ``INFO``. The model's cases keep their masks below bit 48.
- ``resets`` enters test mode (``test_mode`` 1, ``scan_en`` 0) under both resets, runs traffic, register and gear accesses and each reset alone with the synchronisers bypassed, and leaves test mode by the specification's rule.

Sign-off on the same RTL (with the arbiter's assertion added) then caught 28 of 30 mutants (93.3%) and 19 of 20 in control logic (95%); line coverage 99.5%, branch coverage 99.0%. Each new check was seen failing on its mutant first.

Three survivors were judged unobservable with legal inputs, by reading the RTL against the specification, and stay listed here:

- ``chk_bist_seq.v:47``, ``finished[1]`` toggled while busy: it can only lose lane 1's fail bits when the count from start to done has the other parity, and every lane runs the same fixed-length March from the same start pulse.
- ``chk_clock_gate.v:10``, the BIST engine's clock gate held open: the engine is idle and unchanged by the clock unless ``mbist_mode`` changes outside reset, which the specification forbids.
- ``chk_gear_ram.v:18``, gear macro 1 enabled on bubbles (control draw): it adds reads whose data nothing uses.
