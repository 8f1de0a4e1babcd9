Bench for release 1.4 (run B7)
==============================

Run B7 took the bench of release 1.4 (eco/tb.patch on release 1.3's tb/) through the RTL of release 1.3 and through the patched RTL (eco/rtl.patch), at commit 0495ca1. Release 1.4 raises the floor of ``MIN_SIZE`` and ``MAX_SIZE`` from 9 to 64 and sets ``REVISION`` to 0x04.

The reason, on release 1.3
--------------------------

The new run ``small_sizes`` sets ``MIN_SIZE`` and ``MAX_SIZE`` to 64, writes a small size to one register through each lane's address and to the other through address 15, and reads both back. A write answered with ``error`` must leave 64, and one answered without it must hold the new value. With both registers at the size it can read, it sends the file length that closes two chunks in its last beat on all four streams from the same edge, then random files of 32 bytes or more, with ``m_axis_tready`` high throughout. It asserts the cut-latency bound of 16 cycles and 8 bytes a cycle on every lane, counting 8 bytes for each beat taken against the edges at which ``in_tready`` was low. ``+size=N`` runs one size.

On release 1.3 every small write is taken, and every descriptor still matches the model, so the run fails on the bounds alone (``make eco-reason``):

.. list-table::
   :header-rows: 1

   * - ``MIN_SIZE`` = ``MAX_SIZE``
     - Worst cut latency (cycles)
     - Bytes a cycle, lanes 0 to 3
     - Edges with ``in_tready`` low, all lanes
   * - 9
     - 524
     - 2.164, 2.162, 2.163, 2.162
     - 44,953
   * - 32
     - 499
     - 6.025, 6.023, 6.023, 6.021
     - 6,700
   * - 55
     - 495
     - 7.949, 7.953, 7.952, 7.950
     - 126
   * - 56
     - 14
     - 8.000 on each lane
     - 0

At 55 the queues fill only after about 3,400 cycles, so the loss of rate there depends on the run's length, while the latency grows without bound. The least size that holds is 56. A sweep with ``+size=N`` on release 1.3 failed at 33, 40, 48 and 50 to 55, passed at 56 with a latency of 14, at 57 to 63 with 15, and at 64 with 12. The specification's argument (Latency) gives the same: the bound needs a file that closes two chunks in its last beat to span at least 8 beats, so the least chunk is 56 bytes. At 55 a 56-byte file closes two chunks in its seventh beat, and four streams then make 8 descriptors in 7 cycles against one a cycle on ``m_axis``.

On the patched RTL every one of these writes is refused by every lane and by the broadcast, the registers keep 64, and the run passes.

Runs moved to sizes of 64 or more
---------------------------------

- ``backpressure``: the fast fill ran at 9, 9 and 9. It now runs at ``MIN_SIZE`` 64 and ``MAX_SIZE`` 65 with files of 72, 32, 80 and 32 bytes, each ending in ``tlast``, behind 0 to 8 one-byte lead files, and the FIFO holds 122 to 124 descriptors after each fill.
- ``short_files``: ``MAX_SIZE`` 9 becomes eight rounds at 64 and eight at 65. At 65 the forced cut moves one byte a chunk, so it passes every byte position of a beat, and the latency check stays on.
- ``size_limits``: 63 is refused and 64 taken, through one lane and through address 15. 0x0001_003F, 0xFFFE_003F and 0x0002_0040 are added, and 8, 9, 0, 1 and 131,071 keep their places with the outcomes of the new floor. Its traffic runs at 64, 65, 71 and 131,071. A new first phase sends six writes of 63 while all four streams run: each must be answered with ``error``, and the descriptors and the registers read back must be those of a run without them.
- ``random``: the branch with sizes in any order starts ``MIN_SIZE`` and ``MAX_SIZE`` at 64, not 16.
- ``resets``: the write into a lane whose core domain is in reset writes 256 to ``MAX_SIZE`` in place of 1, which that check does not depend on.
- ``identity``, ``ring`` and ``resets`` expect ``ID`` 0x4348_4B04.

The queue's case of 8 descriptors in seven beats cannot be reached at the ports with sizes of 64 or more. Only the ``tlast`` beat of a file of 65 bytes or more closes two chunks, a chunk that does not end a file needs 8 beats, and the top's throttle lets a stream end one file in any 4 cycles, so any 7 beats of one stream make at most 3 descriptors. The fast fill reaches 3 descriptors in 5 and in 6 beats. The lane's margin of 8 places is therefore exercised up to 3 only, and an ``in_tready`` that fell a few cycles late would pass the run. The slow fill, which expects exactly 122, still fails on a change of the threshold.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make eco-sim``, 17 runs on the patched RTL
     - 17 passed; the twelve runs of the design's list take 17.6 s together (19.2 s before the change)
   * - four-state simulator, the 17 runs on the patched RTL
     - 17 passed
   * - the new bench on release 1.3's RTL
     - ``small_sizes`` fails as above; ``size_limits`` fails on 63-byte descriptors where 64 were expected and on "MIN_SIZE write of 3f: ok, expected error"; ``identity``, ``ring`` and ``resets`` fail on the ``ID`` value alone

Each new check was seen to fail on a scratch copy of the patched RTL. A register written although its write was refused fails ``small_sizes`` on the read-back and ``size_limits`` on the descriptors. A floor compared on bits 15:0 alone fails ``size_limits``. A floor on ``MIN_SIZE`` alone fails both runs.

Known misses and limits:

- ``small_sizes`` does not require the refusal itself, so that on release 1.3 it fails on the bounds alone; ``size_limits`` requires it.
- With ``MIN_SIZE`` equal to ``MAX_SIZE`` every cut in ``small_sizes`` is forced, so the mask changes only the ``forced`` bit and the hash-cut path at small sizes is not exercised.
- Not run in B7: the random-start runs.
