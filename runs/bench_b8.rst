Bench for release 1.5 (run B8)
==============================

Release 1.5 applies release 1.4's RTL and bench changes to rtl/ and tb/ and sets ``REVISION`` to 0x05. The bench no longer holds the revision that it expects. Each configuration that runs it defines ``CHK_EXPECTED_REVISION``: design.json and designs/chk_lane.json for the design's runs, each extra bench in signoff/chk_top.toml, and ``BENCH_EXPECTED_REVISION`` in mk/sim.mk for ``make sim`` and ``make sim-fourstate``. The RTL never reads that name. The rest of ``ID``, the block code 0x43484B, stays in the bench. A run that is given no value stops at time 0, and no run reads ``ID`` to find the value.

Run B8 built the bench of commit af7f3e6 three ways and ran it on the RTL, and on the final top netlist of run T60 (the gate-level bench that sign-off's ``gatesim/final`` built, and a copy of its build command with the one define changed):

.. list-table::
   :header-rows: 1

   * - Design
     - ``CHK_EXPECTED_REVISION``
     - Runs
     - Result
   * - RTL
     - 5
     - all 17 of ``make sim``, ``small_sizes`` among them
     - 17 passed
   * - RTL
     - not defined
     - ``identity``
     - failed at 0 ns: ``BENCH FAIL: no expected REVISION; define CHK_EXPECTED_REVISION in the run's configuration``
   * - RTL
     - 4
     - ``identity``, ``ring``, ``resets``
     - each failed: ``ID after power-up ( read of 0006) reads 43484b05, expected 43484b04`` (``ring``: ``ID after a write``)
   * - T60's final top netlist
     - 5
     - ``identity``
     - BENCH PASS
   * - T60's final top netlist
     - 4
     - ``identity``
     - failed: ``ID after power-up ( read of 0006) reads 43484b05, expected 43484b04``

The release's own top netlist, from run M12's sign-off, passes ``identity`` with 5 in its ``gatesim/final`` bench as well.

``make release-check`` compares the value of every configuration with make's and with each release's ``REVISION`` in runs/release.rst (Revisions), and runs first in ``make signoff`` and in CI. It was seen to fail twice: with make's value set to 4 (``REVISION 0x04 was already given to release 1.4 (1ad9888)``), and with a copy of design.json that defines 4 while make gives 5 (``expects REVISION 0x04, make expects 0x05``).

``small_sizes`` stays in the bench list of ``make sim`` and as an extra bench of the top's sign-off, so coverage and mutants run it. On the released RTL it gives a worst cut latency of 12 or 13 cycles and 8 bytes a cycle on every lane at the sizes 9, 32 and 55 that it first writes, because each of those writes is refused and the sizes stay at 64.
