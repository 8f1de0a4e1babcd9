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

The runs that followed (L6, T4 and the flat timing) found nothing else in the RTL to change. Two crossings at the top stand on written reasons rather than on their structure (runs/top_signoff.rst); loading ``core_error`` only on an access would remove one of them, and is left as it is under the freeze because no check fails on it.

From this commit on, an RTL change needs a reason from a report, a review or a failing test, and its record here.

At freeze the strip outline is 420.552 x 119.34 um (50,189 um2), derived in the specification (Floorplan) from the lane's 53% utilization: lanes of 205.2 x 52.11 um, a 10.152 um channel and a 15.12 um spine.
