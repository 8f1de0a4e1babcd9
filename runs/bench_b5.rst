Bench for release 1.2 (run B5)
==============================

Run B5 took the bench through the RTL of release 1.2 (commit 43bfaf3's RTL and bench). Two checks were added, each to an existing run, because the design's list holds its twelve runs:

- ``backpressure`` fills every lane's queue with ``m_axis_tready`` low, first with one descriptor every 16 beats, so that none is in flight when ``in_tready`` falls, and then with 9-byte chunks and 64-byte files, so that nearly every beat makes a descriptor. In the slow fill each lane must stop at FIFO level 122 exactly, the threshold of the specification (Descriptor queue), and in the fast fill between 122 and 129 with no descriptor lost. No run caught a threshold moved by one place before.
- ``ring`` drives a lane of the bench's own on its ring ports with 21 frames (requests passed on and served, responses, broadcasts at hops 15 down to 8 with and without error) and checks every frame it sends on against the frame it took, by the rules of the interface (Ring frame): a request passed on has its hops one less, a broadcast keeps its hops, address and data and only raises error, a served request answers with the request's hops and address. The lanes inside the design cannot be watched, because sign-off refuses a bench that reaches inside it, and nothing at the top's ports reads a broadcast's hops.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make sim``, all 14 runs
     - 14 passed; largest cut latency 15 (``cases``, ``short_files``), 11 in ``workload``, 32.000 bytes a cycle, BIST in 2,566 cycles
   * - ``make model-check``
     - the committed cases match the model
   * - ``make sim-fourstate``, all 14 runs in the four-state simulator
     - 14 passed
   * - sign-off's bench, coverage and mutants, lane (L11)
     - 16 of 16; 99.5% of lines and branches; mutants 30 of 30 and 20 of 20
   * - sign-off's bench, coverage and mutants, top (T14)
     - 16 of 16; 99.657% of lines, 99.355% of branches; mutants 28 of 30 and 19 of 20, the three survivors of release 1.1

Each new check was seen to fail on a mutant in a scratch copy of the RTL: the queue's threshold moved from 122 to 123 (``backpressure`` fails, "slow fill: lane 0 FIFO level 123, expected 122 to 122"), and bit 1 of the station's served hops stuck at 0 (``ring`` fails, "broadcast sent on with another kind or hops: took af00 f0ff 000f 0f0f, sent ad00 f0ff 000f 0f0f"). The second is the lane's surviving mutant of release 1.1, which sign-off's mutant check on the lane now catches.

Not run in B5: the random-start runs. The bench changes no mask or size while beats are in flight and places no reset on a gear write's access cycle.
