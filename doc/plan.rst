Newtown-CHK specification
=========================

Newtown-CHK is the content-defined chunker of a storage dedup offload chip. It takes four independent file streams from the host DMA, one 64-bit AXI4-Stream beat per stream per cycle, and returns one 64-bit descriptor for each chunk boundary to the fingerprint engines on a single AXI4-Stream. Each stream is served by one lane partition, ``chk_lane``, hardened once and placed four times (``u_lane0`` to ``u_lane3``). The top, ``chk_top``, holds what the lanes share: the ingress and descriptor spine, the descriptor arbiter, the per-stream counters, the memory BIST sequencer, the reset synchronisers and the root of the register ring.

The process is ASAP7. The core clock ``clk`` runs at 1.125 GHz (0.889 ns) at the SS corner, 0.63 V and 100 C. Ports and registers are given in the Newtown-CHK interface.

Chunking
--------

A file arrives on one stream as a sequence of beats, the last of which has ``tlast`` set. Byte k of a beat (k = 1 to 8) is ``tdata[8k-1:8k-8]``. The bytes of a file are numbered from 0 in the order of arrival.

Gear hash
~~~~~~~~~

Each lane holds a gear table of 256 entries of 64 bits, in eight identical copies, one for each byte position of a beat. With W = ``HASH_WIDTH`` (48 to 64) and G(b) the low W bits of the entry for byte value b, the hash after each byte is

    h := (2 h + G(b)) mod 2^W

The hash is 0 before the first byte of each file, and runs on across chunk boundaries within a file. For the beat the lane forms h_k for k = 1 to 8 from h_0, the hash after the previous beat, as h_k = (h_0 << k) + T_k, where the prefix sum T_k = 2 T_(k-1) + G(byte k), T_0 = 0, depends on the beat's bytes only.

Cut rules
~~~~~~~~~

The lane counts the bytes of the current chunk (``count``, the bytes since the last cut of the file) and of the file so far (``offset``). For the k-th valid byte of a beat the chunk length would be len_k = count + k. Byte k is a cut when

- len_k >= ``MAX_SIZE`` (a forced cut), or
- len_k >= ``MIN_SIZE`` and (h_k AND mask) = 0, where mask is ``MASK_STRICT`` while len_k < ``NORMAL_SIZE`` and ``MASK_LOOSE`` from there on.

Only the first cut in a beat is taken. The bytes after it start the next chunk, and no second cut is sought in the same beat. A beat without ``tlast`` that makes a cut at byte k emits one descriptor with length len_k, end offset ``offset`` + k, ``forced`` as above and ``last`` clear, and the count restarts at 8 - k.

A beat with ``tlast`` and n valid bytes (n = 0 to 8, see the ``tkeep`` rules in the Newtown-CHK interface, Ingress) ends the file. Only bytes 1 to n can be cuts.

.. list-table::
   :header-rows: 1

   * - Case
     - Descriptors, in order
   * - no cut among bytes 1 to n
     - one: length count + n, end offset ``offset`` + n, ``last`` set, ``forced`` clear
   * - first cut at k = n
     - one: length len_n, end offset ``offset`` + n, ``last`` set, ``forced`` as the cut
   * - first cut at k < n
     - two: the cut (length len_k, ``last`` clear), then the tail (length n - k, end offset ``offset`` + n, ``last`` set, ``forced`` clear)

So every file ends with exactly one descriptor with ``last`` set. An empty file (a single beat with ``tlast`` and ``tkeep`` of 0) gives one descriptor of length 0 and end offset 0. A file whose last data byte was a cut, followed by an empty last beat, gives a final descriptor of length 0. After the ``tlast`` beat the count, the offset and the hash return to 0.

The sizes are meant to be set with 64 <= ``MIN_SIZE`` <= ``NORMAL_SIZE`` <= ``MAX_SIZE`` <= 131,071. ``MIN_SIZE`` and ``MAX_SIZE`` accept any value from 64 to 131,071 and ``NORMAL_SIZE`` any value up to 131,071, in any order of the three sizes, and every setting gives the outcome of the rules above taken literally. A ring write to ``MIN_SIZE`` or ``MAX_SIZE`` whose bits 16:0 are below 64 is refused with ``error``, and the register keeps its value (Newtown-CHK interface, Register ring). A chunk closed by a cut is therefore at least 64 bytes long, and only the last chunk of a file can be shorter. The latency bound and the rate rest on this floor (Latency). The flow control needs far less (Descriptor queue). The end offset wraps at 2^40 bytes.

Descriptor stream
~~~~~~~~~~~~~~~~~

The top's arbiter writes the ``stream`` field and merges the four lanes' descriptors round robin onto ``m_axis``, one a cycle. Descriptors of one stream keep their order. The per-stream counters count bytes at the top's ingress and descriptors at ``m_axis``.

Lane pipeline
-------------

Edges are counted from E0, the edge at which the top accepts a beat. Every stage runs in every cycle, so the pipeline never stalls; a beat that is not valid simply flows through as a bubble.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Work in the cycle before it
   * - E0
     - top ingress register, per stream
     - port to register
   * - E1
     - lane input register
     - spine into the lane port, or the gear write data (Gear table access)
   * - E2
     - gear macros (their own input registers)
     - BIST collar mux, byte k to macro k; in a gear access, entry i and the write data to every macro
   * - E3
     - gear capture registers, in the pin channel of each macro
     - macro read
   * - E4
     - carry-save prefix sums (S_k, C_k)
     - one 3:2 row per byte, chained along the macro row
   * - E5
     - hashes h_k, hash state h_0
     - 3:2 with h_0 << k, carry-select adder
   * - E6
     - cut decision and descriptors
     - mask tests, resolve loop (count and offset)
   * - E7
     - lane output register, hold register, FIFO write
     - bypass or queue
   * - E8
     - top ``m_axis`` register
     - arbiter

The resolve loop (count and offset) and the hash state loop (h_0 from h_8) each close in one cycle.

Descriptor queue
~~~~~~~~~~~~~~~~

A beat can make two descriptors while the FIFO macro has one write port, so the second goes to a hold register and writes the FIFO in the next cycle. A descriptor bypasses the FIFO into the output register only when the FIFO and the hold register are empty and the output register is empty or being emptied in that cycle. Otherwise it is written to the FIFO, which holds 128 descriptors, and the output register is refilled from the FIFO.

The pipeline cannot stall, so the lane stops taking beats early enough. A beat taken by the lane occupies stages E1 to E6 for six cycles before its descriptors reach a place (the output register, the hold register or the FIFO). ``in_tready`` is a register, and the top's skid register holds the beat that it refuses, so it gates the move from E0 into the lane's input register. The lane counts in every cycle the descriptors that its places hold and those already decided at E6, and lowers ``in_tready`` at the next edge when the count exceeds 122, that is when fewer than 8 of its 130 places (128 FIFO entries, the hold register and the output register) are free. Because ``in_tready`` is itself a register, the count of a cycle holds back the beat at the edge after next, so at the last cycle whose count is 122 or less the beats not yet counted are those at E1 to E5 and the two that the input register takes at the next two edges, seven beats. Every beat makes at most one descriptor, except a ``tlast`` beat whose first cut falls before its last valid byte, which makes two. That cut closes a chunk of at least 64 bytes (Cut rules) with at most 7 of them in its own beat. At least 57 of its bytes then lie in earlier beats, so the seven beats before this one lie wholly inside the chunk and make no descriptor. Seven consecutive beats therefore hold at most one beat with two descriptors and make at most 8, which fill the 8 free places exactly, so no descriptor is lost, with no place to spare. The count does not rely on the top's file-end throttle. In traffic without backpressure the FIFO holds a few descriptors at most (Latency).

Gear table access
~~~~~~~~~~~~~~~~~

A gear write or read from the ring lowers ``in_tready`` for one cycle. In the following cycle the input register holds no beat, and the access owns the eight macros: a write sends ``{wdata, GEAR_STAGE}`` to entry i of all eight, a read sends address i to the macro that ``GEAR_READ_SEL`` selects and returns its data two cycles later. Beats taken before the access look up the old entry and beats after it the new one.

The write data travels on the ingress wires. At the edge that starts the access, the lane's input register takes ``{wdata, GEAR_STAGE}`` (``wdata`` in bits 63:32) in place of a beat. No beat is lost or taken twice, because ``in_tready`` was low in the cycle before that edge, so the register's valid bit is 0 and the top's skid register still holds the refused beat. Every macro's write data comes from that register through its collar, while the address of every macro is entry i, which the collar's address mux takes in place of the beat's byte. Each of the register's 64 wires therefore runs to all eight macros, byte k also to macro k's address mux, and no second 64-bit bus runs along the macro row (Floorplan). The write data is held by the ring station from the request to the acknowledge, so its path from the ring side into the input register is bounded like every other crossing into the core (Clocks). The path from the input register to the macros is timed in one cycle with no exception, and so is the ingress port path through the register's select. A reset during the access has the outcome given under Resets for a request in flight. Since the macros' write data now follows the beats, its pins switch in every cycle, which the power figures include.

Top
---

Ingress and throttle
~~~~~~~~~~~~~~~~~~~~

Each stream has an ingress register (E0) and a skid register, so that ``sN_axis_tready`` comes from a register and the lane's registered ``in_tready`` can fall without losing a beat. The throttle then gates ``tready`` for beats with ``tlast``: such a beat is refused while another beat with ``tlast`` was accepted on the stream in the three previous cycles. A refused beat is not accepted and waits at the port, so the time it waits is not latency.

Latency
~~~~~~~

The cut latency runs from the edge that accepts the beat holding a cut's last byte to the edge after which its descriptor is valid on ``m_axis``. Uncontended it is 8, the register at E8. A beat's second descriptor goes through the hold register and the FIFO and reaches ``m_axis`` three cycles after the first. A descriptor written to the FIFO at an edge is read at the next one and loads the output register at the edge after, when that register is free.

The worst contention follows from three limits. A lane delivers at most one descriptor every two cycles (the ready latency of the descriptor port). A chunk closed by a cut has at least 64 bytes, because the lane registers refuse a ``MIN_SIZE`` or ``MAX_SIZE`` below 64, so each stream makes at most one such cut in any 8 beats. The throttle lets each stream end at most one file in any 4 cycles, and a file closes two chunks only in its last beat, which needs at least 65 bytes, so at least 9 beats. The largest burst is therefore a ``tlast`` beat with a cut on all four streams at the same edge: 8 descriptors that reach the lanes' output stages at E7 and E8 (the tails from the hold register through the FIFO) and leave at E8 to E15 in round-robin order, the last one 15 cycles after its beat. A stream's next file end is accepted 4 or more cycles later and makes one descriptor (a file under 65 bytes has no second chunk), which waits behind the burst and leaves by E19, 15 cycles after its own beat. In general a stream makes at most 2 + floor((w - 1) / 4) descriptors in any w consecutive beats, because a cut that does not end a file needs 64 bytes since its chunk began and a file end needs 4 cycles since the last one. Four streams therefore make at most w + 7 descriptors in w cycles against an output of one a cycle, so none waits more than 7 cycles behind the 8 of the pipeline, and no descriptor takes more than 15 cycles in any traffic without backpressure, one inside the bound of 16. After backpressure the bound applies again to beats accepted once ``m_axis_tvalid`` has been low for three consecutive cycles with ``m_axis_tready`` high.

The bound holds for every setting that the lane registers accept. The count above needs a least chunk of 56 bytes, where a file that closes two chunks still spans 8 beats, and the rate of 8 bytes a cycle (Throughput) needs the same. On release 1.3, which took such sizes, the bench's ``small_sizes`` kept both at 56 and lost both at 55, where four streams make 8 descriptors in 7 cycles (run B7). The floor is 64, the lower end of the intended range. It leaves a margin over that size, and a value below it is one whose bits 16:6 are all zero. Release 1.3 and earlier accepted ``MIN_SIZE`` and ``MAX_SIZE`` from 9, and such small sizes fill the queues without any error. Four lanes that cut every 9 bytes make about 3.6 descriptors a cycle, while each lane's descriptor port passes one every two cycles and ``m_axis`` one a cycle, so ``in_tready`` falls and the streams lose both the latency bound and the rate.

Without the throttle, four streams of one-beat files would make four descriptors a cycle against an output of one, and the queues would grow without bound. Holding the refused beat inside the top instead of refusing it would count its wait as latency, which is why the throttle acts on ``tready``.

Throughput
~~~~~~~~~~

Each lane takes one beat a cycle, 8 bytes, so the subsystem takes 32 bytes a cycle, 36 GB/s at 1.125 GHz. The throttle does not slow files of 32 bytes or more, and with any sizes that the lane registers accept the FIFO never fills while ``m_axis_tready`` stays high (Latency).

Register ring
-------------

The ring root converts each request from the west-edge ports into a frame of four 16-bit flits on ``ring_clk`` (Newtown-CHK interface, Ring frame) and answers on ``ring_rsp_*`` when the frame comes back. Only one frame is on the ring at a time. A request to the identity register ``ID`` sends no frame, because the root answers it itself (Spare cells and revision).

Registers used by the core domain (sizes, masks, gear tables, counters, BIST) live in the core domain. A station reaches them through a four-phase request and acknowledge handshake: the request level crosses into ``clk`` through a two-flop synchroniser, the core side makes the access at one edge and raises the acknowledge, which crosses back the same way. The address, write data and read data are held stable while they cross, so they need no synchroniser of their own. Each station also synchronises the reset state of its core domain into ``ring_clk``: while the core domain is in reset, or if it enters reset before the acknowledge, the station answers with ``error``. A reset of minimum length can also begin and end while the frame is still on its way to the station. The root therefore stamps each request frame with its count of ``ring_clk`` cycles, which every station keeps too from the end of the ring reset (a lane starts one cycle later, behind its edge register, and adds that cycle back). Each station also counts the cycles since its synchroniser last showed the core domain in reset, and cuts the request, with ``error`` and no access, if the reset was seen at the second edge after the take or later. The samples before that edge still show the reset as it stood before the take, behind the top's synchroniser, the lane's edge register and the station's own, so a request offered after the reset ends is served normally.

Resets
------

Both resets are active low and asynchronous at the top's ports. Every flip-flop has a synchronous reset or none, because the ASAP7 scan flops have no asynchronous reset. The top synchronises each reset with two flip-flops on its own clock, and ``test_mode`` bypasses the synchronisers so that scan controls every flop. The lanes receive the synchronised resets and register them once more at their edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Survives
   * - ``rst_n``
     - 64 ``clk`` cycles and 4 ``ring_clk`` cycles
     - ingress, lane pipelines, hash, counts, FIFO pointers, hold and output registers, arbiter, ``m_axis`` stage, per-stream counters, BIST sequencer and March engines, lane size, mask and staging registers, ``GEAR_READ_SEL``, ``PROTOCOL_ERROR``, the core side of every ring handshake
     - gear tables and the whole ring domain
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles and 16 ``clk`` cycles
     - ring root, every station's ring side, the frame on the ring
     - everything in the core domain

The minimum lengths come from the slowest path that each reset must clear. A core reset must be seen by the ring side of every station through its synchroniser (three ``ring_clk`` cycles) so that a handshake in flight is abandoned, and the station's dropped request must reach the core side (three ``clk`` cycles) before the core domain leaves reset. A ring reset must clear the request level and then let the core side see it fall and drop its acknowledge.

During ``rst_n``, and from at most three cycles after it falls, ``sN_axis_tready`` and ``m_axis_tvalid`` are low. Transfers can still happen at the first three rising edges of ``clk`` after the fall, and none later. Beats accepted in those first cycles, and every descriptor not yet sent, are discarded. A ring access to a core register returns ``error``. After ``rst_n`` rises, ``sN_axis_tready`` rises within 6 cycles, so a beat offered from the first cycle is accepted by the seventh rising edge of ``clk``. Such a beat is handled normally, and its file starts a new file on the stream.

During ``ring_rst_n``, and from at most three ``ring_clk`` cycles after it falls, ``ring_req_ready`` and ``ring_rsp_valid`` are low. Transfers can still happen at the first three rising edges of ``ring_clk`` after the fall, and none later. A request in flight has the outcome given in the Newtown-CHK interface, Register ring. After ``ring_rst_n`` rises, ``ring_req_ready`` rises within 4 ``ring_clk`` cycles, so a request offered from the first cycle is taken by the fifth rising edge of ``ring_clk`` and served normally. Traffic on the streams is not affected.

When both resets are asserted together, each clears what it clears alone, and the releases may come in either order.

Test controls
-------------

In every mode the test controls are static:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``mbist_mode``
     - ``scan_en``
   * - ``func``
     - 0
     - 0
     - 0
   * - ``bist``
     - 0
     - 1
     - 0
   * - ``shift``
     - 1
     - 0
     - 1

The controls change only while both ``rst_n`` and ``ring_rst_n`` are asserted, and each reset then stays asserted for its minimum length, because scan leaves arbitrary state in every flop, the reset synchronisers included. To leave scan, lower ``scan_en`` first and give each clock at least four edges with ``test_mode`` still high, so that the bypassed resets clear every flop, the synchronisers included. Then lower ``test_mode``. Before the resets end, no port accepts a transfer and no response or register write appears.

Memory BIST
-----------

Each memory sits behind a wrapper that holds its BIST collar, a mux on address, write data, write enable and chip enable (and on the write mask of the FIFO macro), selected by ``mbist_mode``. While ``mbist_mode`` is 1 the lanes take no beats and the collars give the macros to the lane's March engine.

A ring write of 1 to ``BIST_CTRL`` starts BIST. The top's sequencer pulses ``bist_start`` on all four lanes, and each lane's March engine runs March C- on its nine macros in parallel, with solid backgrounds (all zeros and all ones):

    up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0)

That is 10 operations an address, 2,560 cycles for a gear macro of 256 entries. The engine steps all nine macros with one address counter, and the FIFO takes part only at addresses below 128. Each read is compared with its expected word from the capture register behind the macro (for the FIFO, the lane's output register), so the collar adds no load on the macro outputs. A lane raises ``bist_done`` when all nine macros are done, with ``bist_fail[m]`` set for each macro that gave a wrong word. The sequencer counts the cycles from ``bist_start`` to the last ``bist_done`` into ``BIST_CYCLES``, which must stay within 4,000. BIST leaves zeros in the gear tables, so they must be written again before traffic.

A start clears the result of the previous run in the sequencer and in every lane, also when the lanes still hold ``bist_done``. While BIST runs, ``BIST_STATUS`` reads 2 (``busy`` alone) and both ``BIST_FAIL`` registers read 0. Every run takes the same number of cycles, so ``BIST_CYCLES`` is the same from run to run.

Clocks
------

``clk`` enters at the middle of the north edge and its root buffer sits at the middle of the spine, with the four lane clock pins symmetric about it. Inside a lane the gear macros' clock pins join the register tree, and the FIFO macro's two clock pins join it through their own gates. ``ring_clk`` enters on the west edge and runs along the spine. It is asynchronous to ``clk``, and every crossing goes through a two-flop synchroniser (``chk_sync``) or is data held stable under a synchronised handshake.

Clock gates are ASAP7 ICG cells (``ICGx1_ASAP7_75t_L``) behind the wrapper ``chk_clock_gate``. Synthesis infers no gate and the kit has no enable flop, so clock power is saved only where the RTL instantiates a gate. Because the flops take their reset only through D, a gate's enable is the OR of every condition that loads its group: the load enable, the group's synchronous reset and any clear. Each gated register keeps its load enable in front of D as well, so a gate held open changes no register. The ICG latches its enable while the clock is low, so the rising edge that it passes is the one at which the enable is high, exactly as for a load enable, and every gated register holds the same value in every cycle as it would on ``clk``. The test enable of the two BIST gates is ``test_mode``, and that of every other gate is ``scan_en``. Nothing on ``ring_clk`` is gated, and neither are the gear macros.

.. list-table::
   :header-rows: 1

   * - Gate
     - Level
     - Group and flops
     - Enable
     - Functional mode
     - Memory BIST
   * - ``u_fifo.u_write_gate``
     - lane
     - FIFO macro pin ``wclk``
     - the macro's ``wen_in``, after the collar
     - open for a descriptor written into the FIFO
     - open for a March write below address 128
   * - ``u_fifo.u_read_gate``
     - lane
     - FIFO macro pin ``rclk``
     - the macro's ``ren_in``, after the collar
     - open for a fetch from the FIFO
     - open for a March read below address 128
   * - ``u_regs.u_size_gate``
     - lane
     - ``min_size_q``, ``normal_size_q``, ``max_size_q`` and ``gear_read_select_q``, 55
     - ``register_write | ~rst_n``
     - open for every write to the lane's register space, refused or not
     - as in functional mode
   * - ``u_regs.u_strict_gate``
     - lane
     - ``mask_strict_q``, 64
     - ``register_write | ~rst_n``
     - as ``u_size_gate``
     - as in functional mode
   * - ``u_regs.u_loose_gate``
     - lane
     - ``mask_loose_q``, 64
     - ``register_write | ~rst_n``
     - as ``u_size_gate``
     - as in functional mode
   * - ``u_regs.u_stage_gate``
     - lane
     - ``gear_stage_q``, 32
     - ``register_write | ~rst_n``
     - as ``u_size_gate``
     - as in functional mode
   * - ``u_queue.u_out_data_gate``
     - lane
     - ``out_data``, 64
     - ``out_from_fifo | mbist_mode | out_from_hold | out_from_first``
     - open when the output register takes a descriptor
     - open at every edge, to capture each FIFO read
   * - ``u_queue.u_hold_gate``
     - lane
     - ``hold``, 59
     - ``both_wait | tail_valid``
     - open when the hold register takes a descriptor
     - closed, because the lane takes no beats
   * - ``u_station.u_hold_gate``
     - lane and top
     - ``rdata_hold`` and ``error_hold``, 33
     - ``core_done``
     - open at the core side's answer to a ring access
     - as in functional mode
   * - ``u_bist.u_clock_gate``
     - lane
     - March engine, 40
     - ``mbist_mode | busy | ~rst_n``
     - closed once reset has ended
     - open at every edge
   * - ``u_counters.g_stream[s].u_count_gate``, one for each stream
     - top
     - ``chunk_count``, ``forced_count`` and ``file_count`` of the stream, 96
     - ``chunk_step[s] | ~rst_n | clear[s]``
     - open for a descriptor of the stream sent on ``m_axis`` and for a clear
     - open for a clear
   * - ``u_counters.g_stream[s].u_upper_gate``, one for each stream
     - top
     - bits 47:7 of the stream's byte count, 41
     - ``carry[s] | ~rst_n | clear[s]``
     - open when bits 6:0, which stay on ``clk``, carry out, at most once in 16 cycles
     - open for a clear
   * - ``u_regs.u_bytes_high_gate``
     - top
     - ``bytes_high``, 64
     - ``(access & ~core_write & bytes_low) | ~rst_n``
     - open for a read of any stream's ``BYTES_LO``
     - as in functional mode
   * - ``u_bist_seq.u_clock_gate``
     - top
     - BIST sequencer, 63
     - ``start | busy | ~rst_n``
     - closed once reset has ended
     - open at a start and while a run is busy

Every enable uses the module's own core reset, which is the synchronised ``rst_n`` in the top and the lane's registered copy of it in a lane. The new gates hold back the clock of 371 flops and both FIFO clock pins in a lane, and of 645 flops in the top. The count gate leaves out ``forced_step`` and ``file_step`` because the three step flops load together at every edge, so a forced or last step is always a chunk step. That holds from the first edge after power-up, which falls inside the reset.

The test controls and the resets act on the gates as follows. The pipeline gates are those of the FIFO, the queue and the stations, whose groups have no reset.

.. list-table::
   :header-rows: 1

   * - Condition
     - BIST gates
     - Register and counter gates
     - Pipeline gates
   * - Scan shift
     - open, through ``test_mode``
     - open, through ``scan_en``
     - open, through ``scan_en``
   * - Scan capture
     - open, through ``test_mode``
     - follow their enables
     - follow their enables
   * - ``rst_n``, alone or with ``ring_rst_n``
     - open
     - open at every edge
     - closed from the second edge of the module's reset, which clears the valid flags and the March engine behind the enables, except the output word's gate, which stays open while ``mbist_mode`` is 1
   * - ``ring_rst_n`` alone
     - as in the current mode
     - counter gates as in the current mode, the others closed apart from a core access already in flight
     - FIFO and queue gates as in the current mode, station gates closed apart from a core access already in flight
   * - First edge after ``rst_n`` ends
     - the sequencer's gate closed until a start, the engine's gate open only in memory BIST
     - the last edge with the module's reset low loads the reset values, and later edges pass only with a load
     - closed until the first descriptor, the first March operation or, for a station, the first ring access, except the output word's gate, which stays open in memory BIST
   * - First edge after ``ring_rst_n`` ends
     - no change
     - no change
     - no change
   * - First edge after a mode change
     - open, because the controls change only under both resets (Test controls)
     - open, for the same reason
     - as under ``rst_n``, and entering memory BIST opens the output word's gate from the first edge with ``mbist_mode`` at 1

Leaving scan, the register and counter gates stay open through the four edges with ``test_mode`` still high, because the bypassed reset is asserted, so their groups are cleared as before. The pipeline groups have no reset and keep what scan left in them, as they did without gates.

The spare flops are clocked like the logic beside them: the two groups at the lane's ring station (``u_station``) and the three at the top's ring root on ``ring_clk``, every other group on ``clk``. The two lane groups at the lane registers (``u_regs``) are on ``clk`` because they serve the core side of the station's handshake. The ring root has no group on ``clk``, so a fix on the core side of the top's station takes its flop from a group at the counters. Every spare flop hangs on the ungated part of its clock's tree, never behind a ``chk_clock_gate``, and a fix controls when it loads through the AO22 in front of D. Their D is tied low, so in functional operation they load 0, and they drive nothing but their scan chain. Because each one is a sink of its clock's tree from the start, a fix that uses it needs no change to the tree. The revision tie cells carry no state and take no clock.

Scan
----

Scan is full scan with mux-D flops. Chains stay inside one lane or the top, on one clock domain each, with at most 400 flops. A lane has about 2,750 flops on ``clk``, so it has 10 chains, 9 on ``clk`` and 1 on ``ring_clk``; the top has 8. In shift mode both clocks run at 5 ns.

The spare flops are stitched into the chains like every other flop, those on ``ring_clk`` into the ring clock's chain of their level. They add at most 16 flops to a lane and 10 to the top, while the longest chain of release 1.0 at either level had more than 90 flops of room (Integration notes, Scan), so the limit of 400 holds.

Spare cells and revision
------------------------

A small fault found after the masks are made can be mended by changing the metal layers alone, which keeps the base layers' masks. Such a change can only rewire cells that are already in the layout, so both levels carry groups of spare cells beside the control logic where a fix is most likely. The top also carries a revision field that the same change alters, so that software can tell the layouts apart.

Fixes and the group
~~~~~~~~~~~~~~~~~~~

The fixes that can be foreseen are small changes to control logic:

- in the register ring, qualifying a valid or an acknowledge with one more term, or adding one state bit,
- in the resolve loop's controls, adding a term to a cut or force condition or dropping one,
- in the arbiter, changing a grant or priority term, or holding a state bit.

The hash datapath gets no spares. A fault in an adder or a bus changes many bits at once, which a handful of gates cannot mend, and its cells sit in the pin channels and in the band, the lane's most crowded routing. Each kind of fix maps onto the cells of one group as follows:

.. list-table::
   :header-rows: 1

   * - Fix
     - Cells
   * - AND a valid or an acknowledge with a new term
     - NAND2 and inverter
   * - AND with an inverted term
     - NOR2, with an inverter on the other input
   * - OR a new term into a cut or force condition
     - NOR2 and inverter, or one AO21 when the new term is itself an AND of two signals
   * - Drop a term
     - none: the term's input moves to the tie cell (low, for an OR) or to a spare inverter, whose output is high because its input is tied low (for an AND)
   * - Change a grant or priority term, or choose between two terms
     - AO22 as a 2:1 mux with an inverter on its select, since the kit has no mux cell
   * - Add a state bit or hold one
     - scan flop with an inverter on its only output (QN), and the AO22 and its select inverter in front of D as a load enable. A bit that must clear at reset also takes a NAND2 and inverter that AND the synchronised active-low reset into D, because the kit's flops have no reset pin
   * - Drive a new or longer wire
     - buffer

The largest of these, a new state bit that clears at reset and gates a handshake, takes ten cells: the flop and the inverter on its QN, the AO22 and inverter that hold it, an AO21 that sets it, a NAND2 and inverter that clear it at reset, a NAND2 and inverter that qualify the handshake with it, and the buffer. A group holds these ten, a NOR2 and inverter for a second fix of the other polarity, one more NAND2 and NOR2 so that either fix can be written in the polarity that the netlist has at that point, and a tie cell. That is 15 cells, all LVT:

.. list-table::
   :header-rows: 1

   * - Master
     - Count
   * - ``INVx2_ASAP7_75t_L``
     - 5
   * - ``NAND2x1_ASAP7_75t_L``
     - 3
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
   * - ``AO21x1_ASAP7_75t_L``
     - 1
   * - ``AO22x1_ASAP7_75t_L``
     - 1
   * - ``BUFx2_ASAP7_75t_L``
     - 1
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
   * - ``TIELOx1_ASAP7_75t_L``
     - 1

The tie cell holds every input of the group's gates, and the flop's D, low. The gates' outputs are left open. A group takes 5.292 um of row (1.43 um2).

Count and placement
~~~~~~~~~~~~~~~~~~~

A lane has 16 groups, four at each place where its control logic sits: the resolve loop (``u_resolve``), the descriptor path (``u_queue``), the ring station and lane registers (two groups at ``u_station`` and two at ``u_regs``) and the BIST engine (``u_bist``). The top has 10: four at the arbiter (``u_arbiter``), three at the counters (``u_counters``) and three at the ring root (``u_ring_root``). Four groups at a place let it take four independent fixes in one metal revision, or one fix that needs more cells than a group holds from two neighbouring groups. The counters are wide but regular and the ring root is small, so three groups serve each. A lane then has 240 spare cells, about 1.5% of its roughly 16,200 placed cells, and the top 150, about 1.8% of its roughly 8,500. The lane's groups add about 23 um2 to its 2,160 um2 of cells, about 0.6 points of utilization after placement.

Each group is placed from the data flow. After the first global placement the flow splits each module's placed cells into slices, one for each of its groups, and puts each group at the centroid of its slice, so that the wire from a spare to the logic that it mends stays short. The place is then held inside the lane's logic area, never in a macro's pin channel nor in the band under the macro row. At the top the groups stand along the spine. Detailed placement legalizes them with the other cells.

Every spare is LVT. The spares add cells but no SLVT cell, so the SLVT share of each level can only fall. Note that a metal change cannot give a cell another threshold voltage, because the implant is a base layer, so a fix on a path with little slack must meet timing with these LVT cells. The flat timing at the slow corner therefore reports the worst setup slack at the registers of the resolve loop, the arbiter and the ring stations, so that you can tell before the masks are made whether a foreseen fix there has room for two more LVT gates and the wire from its group.

Instance names begin with ``spare_``, followed by the group and the cell's function (for example ``spare_g03_nand2_1``), and every script finds them by the pattern ``spare_*``. The gates and the tie cell are dont_touch, so that no repair resizes, buffers or removes them, filler placement leaves them in place, and the removal of unread cells keeps them. The flop is left free, because the clock tree builder refuses a dont_touch sink, and the flow keeps it by its name. Spare cells are not counted toward the planned size (Sizes and budgets).

Revision field
~~~~~~~~~~~~~~

The identity register ``ID`` at the ring root (Newtown-CHK interface, Top registers) holds the block's name in bits 31:8, fixed in the RTL, and the eight-bit ``REVISION`` field in bits 7:0, which only the metal sets. Each bit comes from its own instance of the wrapper ``chk_revision_bit``. The wrapper holds two kept tie cells, ``TIEHIx1_ASAP7_75t_L u_tie_high`` and ``TIELOx1_ASAP7_75t_L u_tie_low``, and its parameter ``VALUE`` wires its output to one of them. The other cell's output is left open. You flip a bit by moving the output wire from one cell's pin to the other's, which changes the metal alone.

The eight instances form the generate block ``g_revision`` of ``chk_ring_root``, each named ``u_bit``, and the root's localparam ``REVISION`` gives their values. Scripts find the 16 tie cells by the pattern ``*g_revision*u_tie_*``. ``REVISION`` is 0x01 in the release 1.1 layout, and every later layout gets a new value. A metal-only change moves these wires in the same change, and its RTL patch sets ``REVISION`` to the same value, so that equivalence and the identity test check the new layout. A change of the base layers sets the new value in the localparam ``REVISION``. The testbench holds no revision of its own: each configuration that runs it defines ``CHK_EXPECTED_REVISION``, a name that the RTL never reads, and a run without it fails.

The two tie cells of a bit are placed abutted beside the ring root's ``ID`` response logic before global placement and are then fixed, because the open cell has no net that would pull it there. A flip is then a wire of a few tracks, and a layout check reports every pair that is not abutted.

Floorplan
---------

The subsystem is a 4:1 east-west strip between the host DMA to the north and the fingerprint cluster to the south. The lanes stand as two mirrored pairs on either side of a central spine that runs east to west: ``u_lane0`` (north-west, R0), ``u_lane1`` (north-east, MY), ``u_lane2`` (south-west, MX) and ``u_lane3`` (south-east, R180), so every lane's port corner faces the middle of the strip, where the ingress registers and the arbiter sit. The channel between the lanes of a pair is at most 12 um wide. The ingress ports stand on the north edge within its middle third, each stream over its lanes' ingress pins (Routing capacity of the spine), the descriptor ports at the middle of the south edge, and the ring and test ports on the west edge.

Inside a lane (drawn as ``u_lane0``), the eight gear macros stand in one row along the outer edge, in back-to-back pairs that face a shared pin channel of about 8 um, macro 1 at the west end and macro 8 nearest the logic. The capture registers and collars sit in the pin channels, and the carry-save chain runs in the band between the macro row and the spine edge. The FIFO macro, the resolve loop, the BIST engine and the ring station sit at the inner end beside the ports. The ports start east of the macro row and its keep-out, beside the logic area, so that no port enters the band.

The lane's spare groups stand in its logic area at that inner end, four each at the resolve loop, the descriptor path, the ring station and lane registers, and the BIST engine. None stands in a pin channel or in the band. The top's spare groups stand along the spine, at the arbiter, the counters and the ring root (Spare cells and revision).

The lane's grid leaves out its M4-M5 vias within 0.15 um of the FIFO macro's west edge, where the macro's M4 pins are. An M5 strap crosses the FIFO just inside that edge, and the vias onto the FIFO's M4 supply stripes there stood 34 nm from its M4 pins, where the kit's rules ask for 40 nm (M4.S.2). The FIFO keeps its other crossings with the grid.

The first synthesis replaced the plan's estimates, and the outline follows from three fixed figures: the lane's cell area at 53% utilization, the 42 um macro row, and a width over height of 3.92 to 4.08 for the strip.

The lane's height is set by the macro row. The row stands flush with the core's north edge, and its bottom edge must fall on the 48 nm M4 grid so that the macros' pins are on tracks. With one empty row at each edge for the rails' vias, that allows 185 rows (49.95 um) or 193 rows (52.11 um) near the plan's height. At 52.11 um the 4:1 ratio leaves no room for a spine, so the lane is 185 rows high. The band under the macro row is then 7.68 um, about 23 rows inside the keep-outs, for the carry-save chain.

The lane's width is set by its cell area. The cells take 2,160 um2 after the scan swap, so 53% needs 4,075 um2 of rows outside the macros and keep-outs. 3,968 sites (214.272 um) give that with gear macro 1 against the core's west edge and the FIFO macro in its north-east corner, where the macro placement puts them. The mirrored copies keep their M5 pins on the top's tracks (0.048 um pitch, 0.012 um offset) because the lane is a whole number of tracks wide (4,464) and the channel a whole number and a half (247.5).

The spine's height is set by the wires that cross the middle of the strip. The lanes block M1 to M6, so every top net between the west and the east half, about 540 of them, crosses the channel's edge inside the spine. 40 rows (10.8 um) gave about 560 tracks there and the global route overflowed at the east lanes' port windows; 46 rows (12.42 um) routed. The channel takes its largest width that keeps the mirrored pins on track, 11.88 um (220 sites), so that the strip stays inside its ratio with that spine. The 186 ring and test ports take every M4 and M6 track on 5.4 um of the spine's west edge, the only part of that edge free of lane metal.

The strip is then 2 x 214.272 + 11.88 = 440.424 um wide and 2 x 49.95 + 12.42 = 112.32 um high, a ratio of 3.921, inside its range by one part in a thousand. A row more in the spine would leave the range (3.912). The channel can narrow only to the next width that keeps the mirrored pins on track, 212 sites (11.448 um), which would also leave it (3.917). Neither can therefore change without the lanes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan estimate
     - Derived
   * - Lane standard-cell area, with scan
     - about 2,900 um2
     - 2,160 um2 at the floorplan
   * - Lane macro area
     - 8 x 16.72 x 42.0 + 8.36 x 33.6 = 5,899 um2
     - the same
   * - Lane macro row
     - 8 x 16.72 + 4 pin channels x 8 = 166 um
     - the same
   * - Lane outline
     - about 230 x 51.5 um
     - 214.272 x 49.95 um (10,703 um2, at most 10,800)
   * - Channel between the lanes of a pair
     - at most 12 um
     - 11.88 um (220 sites)
   * - Spine height
     - about 15 um
     - 12.42 um (46 rows)
   * - Strip
     - 4:1, about 450 x 112 um
     - 440.424 x 112.32 um, 49,468 um2 (at most 51,000), width over height 3.921

Lane utilization is the standard-cell area over the core area outside the macros and their keep-outs, and starts at 53%. Lanes route signals and supplies on M1 to M6, the top on M1 to M7 with supplies up to M9.

Routing capacity of the band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The band under the macro row is the lane's tightest routing area. Counted in gcells of 0.57 um, it leaves 12.9 M2, 14.3 M3, 11.0 M4, 9.8 M5 and 7.9 M6 tracks after the rails, the stacks' landings, the straps and its M6 pair. On M4 only 8.4 of them run free past the stacks, because the landings cut the tracks beside every rail once a strap pitch. The global router counts about what each gcell leaves, so it does not see that cut, nor the tracks that detailed routing spends inside each gcell. The release 1.0 lane's global route used 90 to 100% of the router's M4 and M6 capacity from x 60 um to the band's east end, and almost all of that demand comes from the nets of the band's own cells. In release 1.1, held back by what detailed routing could not use (M3 13%, M4 24%, M5 10%), the band's east end, under gear macro 8 and the first 11 um of the port window, lacked one or two of about 27 tracks in each gcell row, so a change before placement could leave it unroutable while the global route reported no overflow.

The flow holds the band's cell density at 65% while it places the repair buffers, and the global route holds back the shares of each layer that detailed routing cannot use, as counted on the lane routed without them (M3 11%, M4 27%, M5 11% in release 1.2). Two changes of the data flow made the room for it: the ports start east of the macro row, so the ingress beat no longer rises through the band, and a gear write's data travels on the ingress wires (Gear table access), which takes 64 wires off the macro row. With the shares held back, three placements that differ by their seed route globally without overflow and in detail to no violation. A placement density of 0.58 instead of 0.60 still overflows, so the margin holds near the flow's density, and any change of data flow or density needs the shares counted again. The count, the census of the band's east end and the runs are in the run record of the band.

Routing capacity of the spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lanes block M1 to M6, so the top routes on those layers only in the spine and the channel, and every net between the west and the east half of the strip crosses the middle of the spine. The top's ports and grid are arranged to leave the spine's tracks to that traffic. Each stream's ports stand on the north edge over its lanes' ingress pins, so the ingress registers sit between the two and the beat does not run along the spine past the lanes' other ports. The spine's M5 straps stand clear of the lanes' port pins and join every second rail (Power). The global route holds back, on each of M2 to M6, the largest share that detailed routing could not use in any region of the spine, as counted on the top routed without them (M2 15%, M3 17%, M4 16%, M5 11%, M6 15% in release 1.3). With these shares held back, the middle of the spine has the least room: about 380 nets cross it, and placements other than the flow's can leave a few gcell edges there one or two tracks short at global route, while detailed routing without the shares closes in six or seven passes on each of them. The count and the runs are in the run record of the band.

Power
-----

The lane grid is M1 rails, M5 straps over the macros (whose supply pins are M4 stripes) and M6 straps, and the lane's supply pins are its M6 straps. The top adds M7 straps over the spine, the channel and the lanes. Over a lane they stand in pairs at both of its ends, beside its middle and every 5.36 um between, and land on the lane's M6 pins. M8 and M9 carry only the supplies, as 2 um straps 1 um apart. In the spine the lanes' M5 straps go on, every 2.7 um with a stack to the rails at each rail, and they must stand clear of the lanes' port pins. Laid out from the die's edge, they stood on the tracks of 26 pins of each mirrored east lane, most of them descriptor pins, and of 9 pins of each west lane. Each half of the spine therefore shifts its straps by the least common step that keeps every pin's M5 track and its landing on M4 a spacing away from the straps and their stacks, and each pair near the pins moves by at most 0.08 um more to sit in the gap that the lane leaves at its own straps. The west half moves 0.052 um west and the east half 1.240 um east. Each spine strap joins every second rail of its net, and the next strap of that net the others, so that the stacks' landings take half as many M4 tracks across the spine at each strap and every rail is still joined every 5.4 um. Each net has 18 bumps, 50 um apart in columns about the middle of the strip, and the two nets take turns every 25 um down a column. A 16 um pad is drawn on M9 under each bump, and sign-off feeds the net at nine points of each pad (Static drop of the top, The new grid). The 2.5% static drop per rail is shared as 0.5% inside a lane and 2.0% in the top, because the two drops add. Sign-off analyses the drop at the 0.7 V supply, where the shares are 3.5 mV and 14 mV; at the slow corner's 0.63 V the same shares are 3.15 mV and 12.6 mV. The top's share includes the drop along the lanes' M6 supply pins between the top's M7 straps.

The requirements give 2.0 mW for each gear macro and 1.5 mW for each FIFO macro at full rate. The kit's memory views give more than that at 1.125 GHz from their clock energy alone, about 3.0 mW for each ``fakeram_256x64`` and 6.1 mW for each ``fakeregfile_128x64``. The power and drop analysis counts each memory with at least the required figure. A gear memory, read in almost every cycle, takes its view's own figure. The FIFO memory's clocks are gated (Clocks), so at the sustained workload its view gives little more than leakage, and the lane's sign-off configuration adds the required 1.5 mW to each FIFO memory. Power figures are given with and without that addition, and the strip's power target of 170 mW at the workload is judged without it. These views are typical only, so every memory power figure, and every drop that rests on it, is an estimate.

A gear macro is enabled only for an edge that reads or writes it: the E2 edge of a beat, the access edge of a gear write (all eight macros) or of a gear read (the selected macro alone), or a March operation. The FIFO macro is written only for a descriptor that enters it and read only to fetch one, and its write and read clocks run only for those edges. A bubble therefore leaves every macro idle. A macro enabled, or a clock gate left open (Clocks), against these rules changes no port, only the power.

The spare cells add little power. The gates and tie cells add leakage only, because their inputs are held low and their outputs are open. The spare flops are clocked, so each also draws one flop's clock power at every edge and adds one sink to its clock tree. No figure has been taken yet. The spares' share will be measured at sign-off in the power report.

Sizes and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
   * - Cells
     - about 25,000 a lane and 10,000 at the top; ceilings 50,000 and 20,000
   * - Throughput
     - 8 bytes a cycle a lane, 32 a cycle (36 GB/s) for the subsystem
   * - Cut latency
     - 8 cycles uncontended, at most 16 in any traffic without backpressure
   * - BIST
     - at most 4,000 cycles
   * - Vt
     - LVT by default, SLVT at most 32% of the cells of each level and of the strip
   * - Static drop
     - 0.5% a lane, 2.0% the top, per rail
