Runs
====

One row per run that decided something. Setup slack is at the SS corner with 5% OCV and 27 ps uncertainty, with ideal clocks before the clock tree. Hold before the clock tree is reported, not repaired. Area is the placed standard-cell area without macros. Each run has a record beside this file where it changed the design or the flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - before c67a0a6
     - lane
     - synthesis
     - 0 (estimate)
     -
     -
     -
     -
     - 1,950
     - `hash_width.rst`_
   * - D1
     - before 39a0e81
     - lane
     - global placement
     - -224
     -
     -
     -
     -
     -
     - `first_placement.rst`_
   * - D2
     - before 39a0e81
     - lane
     - global placement
     - -101
     -
     -
     -
     -
     -
     - `first_placement.rst`_
   * - P1
     - b94b78a
     - lane
     - detailed placement
     - 0 (slack +38.7)
     - 0
     - -10.2
     - not routed
     - not routed
     - 2,323
     - `first_placement.rst`_
   * - P1
     - b94b78a
     - top
     - detailed placement
     - 0 (slack +53.1)
     - 0
     - -11.4
     - not routed
     - not routed
     - 1,446
     - `first_placement.rst`_
   * - B1
     - b94b78a
     - top
     - sign-off lock, design, bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - `bench_b1.rst`_
   * - B2
     - 7994be2 and the bench of the next commit
     - top
     - sign-off design, bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - `bench_b1.rst`_
   * - L5
     - before 83a7e55
     - lane
     - whole sign-off: FAIL (crossings, power, ir, record)
     - 0 (slack +18.6)
     - 0
     - +11.9
     - 0
     - 0
     - 2,503
     - `lane_signoff.rst`_
   * - L6
     - 07dbc7e
     - lane
     - whole sign-off: PASS
     - 0 (slack +18.6)
     - 0
     - +11.9
     - 0
     - 0
     - 2,503
     - `lane_signoff.rst`_
   * - T3
     - before c466815
     - top
     - whole sign-off: FAIL (levels, record)
     - 0 (slack +47.2)
     - 0
     - +12.2
     - 0
     - 0
     - 1,643
     - `top_signoff.rst`_
   * - T4
     - 545cf00
     - top
     - whole sign-off: FAIL (ir)
     - 0 (slack +47.2)
     - 0
     - +12.2
     - 0
     - 0
     - 1,643
     - `top_signoff.rst`_
   * - M1
     - 422621f
     - both
     - make signoff from a clean checkout: lane PASS, top OPEN (ir)
     - 0 (lane +18.6, top +47.2)
     - 0
     - +11.9, +12.2
     - 0
     - 0
     - 2,503 a lane, 1,643 top
     - `top_signoff.rst`_

.. _top_signoff.rst: top_signoff.rst
.. _lane_signoff.rst: lane_signoff.rst
.. _hash_width.rst: hash_width.rst
.. _first_placement.rst: first_placement.rst
.. _bench_b1.rst: bench_b1.rst
