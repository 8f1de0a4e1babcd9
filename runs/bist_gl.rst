Gate-level memory BIST on the final netlists
============================================

Run G1 took the final netlists of run M1 (commit 422621f), the top's and the lane's as sign-off wrote them, through memory BIST in the simulator with ``make check-bist``. The top's netlist holds the lane's netlist in each of its four places, and the cells come from the kit's SS Liberty files with the clock gate and memory models of the repository. Each run enters the bist mode under both resets, starts March C- through the ring at the core clock's period of 0.889 ns, polls ``BIST_STATUS`` and reads every fail bit and ``BIST_CYCLES`` through the ring. 36 runs hold one read bit of one macro at 1 through the memory models' fault hook, and one run has no fault.

All 37 runs passed. Each fault set its own fail bit and no other, the run without a fault left all 36 clear, and every run read ``BIST_CYCLES`` as 2,566. The table of results is in the integration notes, section BIST. Lines from the run with a fault in gear macro 5 of lane 2:

.. code-block:: text

    fakeram_256x64: bist_gl_tb.dut.u_lane2.u_gear_5.u_macro reads bit 26 stuck at 1
    bist_gl_lane2-gear5: lane 2, fail bits 18 to 26: gear1 pass gear2 pass gear3 pass gear4 pass gear5 fail gear6 pass gear7 pass gear8 pass fifo pass
    bist_gl_lane2-gear5: PASS cycles: BIST_CYCLES 2566, limit 4000, 2566 clk cycles from bist_start to the last bist_done at the lane ports
    bist_gl_lane2-gear5: RESULT fail bits 0x000400000, expected 0x000400000, BIST_CYCLES 2566, 2566 at the lane ports

The gate-level runs agree with the RTL bench:

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL bench (run B1)
     - Final netlists (run G1)
   * - ``BIST_CYCLES``
     - 2,566
     - 2,566 in every run, equal to the count at the lane ports
   * - Macros with a fault injected
     - 2 (gear macro 5 of lane 2, the FIFO of lane 1)
     - 36, one a run
   * - Fail bits judged a run
     - 36
     - 36, each read through the ring

Durations, on 4 cores:

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Wall time
     - Peak memory of one run
   * - ``make check-bist``, at most four runs at once
     - 37
     - 22 s (1 to 3 s a run, build included)
     - 256 MB
   * - ``make ci-bist``, the sample on the placed netlists of run M1
     - 4
     - 2.2 s
     -
   * - ``make check-bist-selftest``
     - 2
     - 2.1 s
     -

The check was seen to fail. A fault at the misspelt instance ``u_lane2.u_gear5.u_macro`` matched no macro, so every fail bit stayed clear and the run failed on bit 22 and on the hook count (``the fault hook matched 0 macros, not 1``). A fault in gear macro 3 of lane 1 with bit 12 expected failed on bits 11 and 12. A limit of 1 s timed out both runs of a sample, a missing top netlist left the run without a result, and a top netlist cut short stopped the simulator with ``module chk_top ... has no end``. Each of these ended the target with a failure. ``make check-bist-selftest`` repeats the first two.

The simulation has no cell or wire delays, so it checks function at the core clock's period and leaves timing to sign-off's static timing of the bist mode. The fault hook only holds a read bit at 1: stuck-at-0, coupling and address faults were not injected. The run did not go through ``make signoff``, whose project checks do not yet call ``make check-bist``.
