Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it and reported the faults they could show. A second reading of the plan later added the case R2-1. Each row gives the failing case, the fix now in the specification, and the bench run (``+test=NAME``, see the testbench's run list) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - ``m_axis_tready`` held low until a lane's FIFO holds 128. Seven beats are already between the input register and the output stage, one of them a ``tlast`` beat with a cut, so up to 8 descriptors reach a full FIFO and are lost.
     - serious
     - ``in_tready`` falls while fewer than 8 places (FIFO, hold and output registers) are free, counting descriptors already decided (specification, Descriptor queue).
     - ``backpressure``: fills every FIFO with cut-and-tail beats and one-beat files in flight, checks each descriptor once
   * - DR-2
     - A ``tlast`` beat cuts at byte 132 of a 136-byte file while the output register still holds the previous descriptor. Cut and tail both need the FIFO's single write port, and a literal "bypass when empty" overwrites the waiting descriptor.
     - serious
     - Hold register for the second descriptor, written to the FIFO in the next cycle. Bypass only when FIFO and hold register are empty and the output register is empty or being emptied.
     - ``cases`` (case ``cut_tail``, the 136-byte file) and ``backpressure`` (cut and tail with the output busy, FIFO empty and nearly full)
   * - DR-3
     - Lane 0 alone shows descriptor D. The top takes D at E8, the lane sees its registered ready only after E8, still shows D at E9, and the top takes it again.
     - serious
     - Ready latency of one on the descriptor port: the top never grants a lane in two consecutive cycles, and the lane treats its registered ready as the transfer of the previous cycle's descriptor.
     - ``short_files`` (one stream of short files, and all four): every descriptor exactly once and in order
   * - DR-4
     - Four streams of 8-byte files make four descriptors a cycle against an output of one; the FIFOs fill and latency grows to about 500 cycles.
     - serious
     - Each stream ends at most one file in any 4 cycles. The worst case is argued in the specification, section Latency.
     - ``short_files`` with 1-, 8-, 9- and 31-byte files on four streams and the 8-descriptor burst; ``FIGURE cut_latency_cycles`` from every run without backpressure
   * - DR-5
     - After scan shift the ring chain holds a frame and the root's response flop is 1. ``test_mode`` falls with ``ring_rst_n`` high, so an unrequested response appears, a scan-loaded register write lands when ``rst_n`` releases, and a synchroniser holding a 1 releases the core reset for 2 or 3 cycles, so a beat is accepted in reset.
     - serious
     - Test controls change only while both resets are asserted. ``scan_en`` falls first and each clock gives four edges with ``test_mode`` still high, so the bypassed resets clear every flop; then each reset stays asserted for its minimum length (specification, Test controls and Resets).
     - scan shift simulation leaving test mode under both resets; ``resets`` at the minimum lengths
   * - DR-6
     - ``in_tready`` low in cycle c still lets the beat captured at c-1 read the macros at the end of c. A write in c replaces its address, and the hash is wrong for the next 64 bytes.
     - serious
     - The gear access uses the macros in the cycle after ``in_tready`` is low, when the input register holds no beat.
     - ``ring``: gear writes in mid-traffic, every descriptor checked
   * - DR-7
     - ``fakeram_256x64`` has no write mask, so a 32-bit ring write of half an entry would need a read-modify-write.
     - minor
     - No mask on the gear collars. The lane stages the low half in ``GEAR_STAGE`` and writes 64 bits with the high half.
     - ``ring``: writes and reads back every gear entry of every macro in every lane
   * - DR-8
     - 2,750 scan flops at 0.36 um2 leave 0.072 um2 for each other cell, below this datapath's XOR, majority and AO cells; the lane comes to 2,800 to 3,000 um2.
     - minor
     - Size for about 2,900 um2 (lane about 230 x 51.5 um); the first synthesis replaces the estimate.
     - first synthesis cell and area count, and the floorplan check's utilization figure
   * - DR-9
     - About 2,510 to 2,740 flops on ``clk`` against 7 chains of 400.
     - minor
     - 10 chains a lane, 9 on ``clk`` and 1 on ``ring_clk``.
     - the floorplan check's chain lengths and the scan shift simulation
   * - R2-1
     - All four streams end a file with a cut at E0 (8 descriptors), and each has a one-beat file accepted at E1. Held in the top's skid buffer after acceptance, the last of the 12 descriptors leaves at E19, 18 cycles after its beat.
     - serious
     - The throttle refuses the beat instead of holding it: ``sN_axis_tready`` is gated by NOT (``tlast`` and a ``tlast`` beat accepted in the three previous cycles), so the wait happens before acceptance.
     - ``short_files``: the 8-descriptor burst followed at once by one-beat files on all four streams, cut latency at most 16
