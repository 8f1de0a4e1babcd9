Newtown-CHK interface
=====================

This page gives every port and register of ``chk_top`` and ``chk_lane`` as seen from outside, with the outcome wherever two requests can meet on one register or resource. The function behind the ports (hash, cut rules, descriptors, resets, BIST) is given in the Newtown-CHK specification. Times are in core clock cycles (``clk``, 0.889 ns) unless a ring clock cycle (``ring_clk``, 10 ns) is named.

Top ports
---------

All ingress and descriptor ports follow AXI4-Stream: a transfer happens at a rising edge of ``clk`` at which both ``tvalid`` and ``tready`` are high. The ring ports are sampled on the rising edge of ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     -
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``s0_axis_tdata[63:0]`` to ``s3_axis_tdata[63:0]``
     - in
     - ``clk``
     - ingress stream n, byte 1 in bits 7:0, byte 8 in bits 63:56
   * - ``sN_axis_tkeep[7:0]``
     - in
     - ``clk``
     - byte valid, bit k-1 for byte k
   * - ``sN_axis_tlast``
     - in
     - ``clk``
     - last beat of a file
   * - ``sN_axis_tvalid``
     - in
     - ``clk``
     - beat valid
   * - ``sN_axis_tready``
     - out
     - ``clk``
     - beat accepted; depends on ``sN_axis_tlast`` in the same cycle (see Ingress)
   * - ``m_axis_tdata[63:0]``
     - out
     - ``clk``
     - chunk descriptor
   * - ``m_axis_tvalid``
     - out
     - ``clk``
     - descriptor valid
   * - ``m_axis_tready``
     - in
     - ``clk``
     - descriptor accepted
   * - ``ring_clk``
     - in
     -
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - async
     - ring reset, active low
   * - ``ring_req_valid``, ``ring_req_write``, ``ring_req_addr[15:0]``, ``ring_req_wdata[31:0]``
     - in
     - ``ring_clk``
     - register request
   * - ``ring_req_ready``
     - out
     - ``ring_clk``
     - request accepted
   * - ``ring_rsp_valid``, ``ring_rsp_rdata[31:0]``, ``ring_rsp_error``
     - out
     - ``ring_clk``
     - response, one ``ring_clk`` cycle, always accepted
   * - ``test_mode``, ``mbist_mode``, ``scan_en``
     - in
     - static
     - test controls
   * - ``scan_in[47:0]``, ``scan_out[47:0]``
     - in, out
     -
     - scan chains: bits 10l to 10l+9 are lane l's chains, bits 40 to 47 the top's

Ingress
~~~~~~~

``sN_axis_tready`` is high when the stream's ingress stage can take a beat, the core domain is out of reset, ``mbist_mode`` is 0 and the file-end throttle allows the beat. The throttle refuses a beat with ``tlast`` high while a beat with ``tlast`` high was accepted on the same stream in any of the three previous cycles. So at most one file ends on each stream in any four cycles, and ``tready`` follows ``tlast`` within the cycle. A beat without ``tlast`` is never refused by the throttle, so files of 32 bytes or more run without gaps. A gear access to a lane lowers its stream's ``sN_axis_tready`` for at most one cycle.

``tkeep`` must be ``8'hFF`` on every beat without ``tlast``, and a run of ones from bit 0 (``8'h00``, ``8'h01``, ``8'h03`` to ``8'hFF``) on a beat with ``tlast``. Other patterns are accepted and handled as follows, and set the lane's sticky ``STATUS.PROTOCOL_ERROR`` bit:

.. list-table::
   :header-rows: 1

   * - Beat
     - ``tkeep``
     - Bytes taken
   * - without ``tlast``
     - anything but ``8'hFF``
     - all eight, as if ``tkeep`` were ``8'hFF``
   * - with ``tlast``
     - ones from bit 0, then a zero, then any one
     - the leading run of ones only; the bytes after the first zero are dropped

``tvalid`` with ``tkeep`` equal to ``8'h00`` and ``tlast`` high is a legal empty last beat: it ends the file at the last byte of the previous beat, or makes an empty file when it is the file's only beat.

Descriptor output
~~~~~~~~~~~~~~~~~

``m_axis_tdata`` carries one descriptor per transfer:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:61
     - reserved
     - 0
   * - 60
     - ``last``
     - the chunk ends the file
   * - 59
     - ``forced``
     - the cut was forced at ``MAX_SIZE``
   * - 58:42
     - ``length``
     - chunk length in bytes, 0 to 131,071
   * - 41:2
     - ``end_offset``
     - bytes from the start of the file to the end of the chunk (the offset of its last byte plus one)
   * - 1:0
     - ``stream``
     - ingress stream, 0 to 3

Descriptors of one stream leave in the order of their chunks. The order between streams is set by the round-robin arbiter and is not specified; a test compares each stream's sequence alone. ``m_axis_tvalid`` and ``m_axis_tdata`` come from registers, and hold while ``m_axis_tready`` is low.

Register ring
~~~~~~~~~~~~~

A request is taken at a ``ring_clk`` edge at which ``ring_req_valid`` and ``ring_req_ready`` are high. ``ring_req_ready`` then stays low until the response, so exactly one request is in flight. ``ring_req_ready`` is high again in the cycle of the response. The response is one cycle of ``ring_rsp_valid`` with ``ring_rsp_rdata`` (0 for a write) and ``ring_rsp_error``. Its latency depends on the station and on the handshake into the core domain (about 25 ``ring_clk`` cycles for a register of the top or a lane, 58 for a broadcast write) and is not specified.

``ring_req_addr[15:12]`` selects the station and ``ring_req_addr[11:0]`` a 32-bit register in it:

.. list-table::
   :header-rows: 1

   * - ``addr[15:12]``
     - Station
   * - 0
     - top
   * - 1 to 4
     - lane 0 to lane 3 (``u_lane0`` to ``u_lane3``)
   * - 15
     - all four lanes, writes only
   * - 5 to 14
     - none: the response has ``error`` set

``ring_rsp_error`` is set when the station does not exist, when a read is sent to address 15, when the core domain behind the register is in reset (or enters reset before the access completes), for a refused BIST start and for a refused size write. A request meets ``rst_n`` when ``rst_n`` is low at the edge that takes it and one ``ring_clk`` cycle later, or falls after that edge and reaches the station before the access completes. Such a request is answered with ``error``, whatever the length of the reset, and makes no access once its station has seen the reset, so no write of it takes effect after the reset. This holds for each lane of a broadcast. A request taken within one ``ring_clk`` cycle before ``rst_n`` rises may instead be served as one taken after it. An unmapped register offset reads 0 and ignores writes, without error. A write to a read-only register is ignored, without ``error``. A write to address 15 is done by each lane in turn, and its error is the OR of the lanes' errors. A gear access while ``mbist_mode`` is 1 completes without error, but its write is lost and its read data is undefined.

A lane refuses a write to ``MIN_SIZE`` or ``MAX_SIZE`` whose bits 16:0 are below 64. The register keeps its value, and the response has ``error`` set. Sent to address 15, such a write is refused by every lane, so its response has ``error`` set too. Bits 31:17 of the write data play no part, so 0x0001_0005 is taken as 65,541 and 0x0002_0005 is refused. ``NORMAL_SIZE`` takes every value. Release 1.3 and earlier refused only values below 9.

``ring_req_ready`` and ``ring_rsp_valid`` are low during ``ring_rst_n`` as given in the Newtown-CHK specification, Resets. A request in flight when ``ring_rst_n`` is asserted gets no response, unless it is answered in the first three ``ring_clk`` cycles after the fall; such a response is correct. Without a response, its write may or may not have taken effect.

Top registers
-------------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``INFO``
     - RO
     - 
     - 7:0 ``HASH_WIDTH``, 15:8 lane count (4)
   * - 0x001
     - ``BIST_CTRL``
     - WO
     - 
     - writing 1 to bit 0 starts memory BIST; refused with ``error`` unless ``mbist_mode`` is 1 and no BIST is running; reads 0; a write with bit 0 clear does nothing
   * - 0x002
     - ``BIST_STATUS``
     - RO
     - 0
     - 0 ``done``, 1 ``busy``, 2 ``fail`` (any fail bit set)
   * - 0x003
     - ``BIST_FAIL_LO``
     - RO
     - 0
     - fail bits 31:0
   * - 0x004
     - ``BIST_FAIL_HI``
     - RO
     - 0
     - fail bits 35:32 in 3:0
   * - 0x005
     - ``BIST_CYCLES``
     - RO
     - 0
     - 15:0 cycles from ``bist_start`` to the last lane's ``bist_done``, saturating
   * - 0x006
     - ``ID``
     - RO
     - 0x4348_4B07
     - 31:8 ``BLOCK``, 0x43484B ("CHK"); 7:0 ``REVISION``, set in the metal, 0x07 in release 1.7 (runs/release.rst, Revisions, lists every release's value)
   * - 0x010 + 8s
     - ``BYTES_LO[s]``
     - RO, W clears
     - 0
     - bytes accepted on stream s, as taken by the ``tkeep`` rules (Ingress), bits 31:0; the read also copies bits 47:32 to ``BYTES_HI[s]``
   * - 0x011 + 8s
     - ``BYTES_HI[s]``
     - RO
     - 0
     - 15:0 bits 47:32 as copied by the last read of ``BYTES_LO[s]``
   * - 0x012 + 8s
     - ``CHUNKS[s]``
     - RO
     - 0
     - descriptors of stream s sent on ``m_axis``
   * - 0x013 + 8s
     - ``FORCED[s]``
     - RO
     - 0
     - of those, descriptors with ``forced`` set
   * - 0x014 + 8s
     - ``FILES[s]``
     - RO
     - 0
     - of those, descriptors with ``last`` set

Bits that a table does not list read 0 and ignore writes.

Fail bit 9l + m belongs to lane l, macro m: m = 0 to 7 are gear macros 1 to 8, m = 8 is the descriptor FIFO.

A write of any value to ``BYTES_LO[s]`` clears the four counters of stream s. The counters wrap. A read samples a counter at one ``clk`` edge: it includes every beat accepted, or descriptor sent, before that edge, and none after it. A clear and an increment at the same edge give 0.

Every top register but ``ID`` lives in the core domain and is reached through the top's station, so a ring access to it while that domain is in reset returns ``error``. ``ID`` is the exception. The ring root answers a request to ring address 0x0006 itself, in the ``ring_clk`` domain, and sends no frame round the ring. A read returns the value in the table without ``error``. You can therefore read ``ID`` in the first ring access after ``ring_rst_n`` is released, and while the core domain is in reset. No reset or access changes its value. ``REVISION`` changes only with the layout, and each later layout gives it a new value, whether it changes the metal alone or the base layers too.

Lane registers
--------------

Each lane has its own copy. Addresses 1 to 4 reach one lane; address 15 writes all four.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``MIN_SIZE``
     - RW
     - 2048
     - 16:0, 64 to 131,071
   * - 0x001
     - ``NORMAL_SIZE``
     - RW
     - 8192
     - 16:0
   * - 0x002
     - ``MAX_SIZE``
     - RW
     - 65536
     - 16:0, 64 to 131,071
   * - 0x004
     - ``MASK_STRICT_LO``
     - RW
     - 0x0000_0000
     - mask bits 31:0
   * - 0x005
     - ``MASK_STRICT_HI``
     - RW
     - 0x0000_FFFE
     - mask bits 63:32; bits at and above ``HASH_WIDTH`` read 0
   * - 0x006
     - ``MASK_LOOSE_LO``
     - RW
     - 0x0000_0000
     - mask bits 31:0
   * - 0x007
     - ``MASK_LOOSE_HI``
     - RW
     - 0x0000_FFE0
     - mask bits 63:32; bits at and above ``HASH_WIDTH`` read 0
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - 0 ``PROTOCOL_ERROR``, set two cycles after the beat is accepted, later by the cycles that the beat waits in the top's ingress (sticky, write 1 to clear; a new error at the same edge as the clear wins); 23:16 FIFO level, 0 to 129, counting the word read ahead into the macro's read register (read only)
   * - 0x00C
     - ``GEAR_STAGE``
     - RW
     - 0
     - low half of the next gear entry
   * - 0x00D
     - ``GEAR_READ_SEL``
     - RW
     - 0
     - 2:0 gear macro (0 to 7 for macros 1 to 8), 3 half (0 low, 1 high) for gear reads
   * - 0x100 + i
     - ``GEAR[i]``
     - RW
     - 
     - write: entry i of all eight gear macros becomes ``{wdata, GEAR_STAGE}``; read: the half of entry i of the macro that ``GEAR_READ_SEL`` selects

The size and mask registers, ``GEAR_STAGE`` and ``GEAR_READ_SEL`` return to their reset values when the lane's core domain is reset. The gear tables are not cleared by any reset, and their contents after power-up are undefined until written.

A register write takes effect at one ``clk`` edge, between two beats: every beat that enters the resolve loop after that edge uses the new value, and every beat before it the old one. The edge falls after the ``ring_clk`` edge that accepts the request and before the ``ring_clk`` edge at which the response is sampled, and the ports do not show where. A beat enters the resolve loop five cycles after the ingress accepts it, so a beat accepted 6 or more cycles before the request is accepted uses the old value, and a beat accepted 5 or fewer cycles before the response, or after it, uses the new one. Under backpressure, up to two accepted beats wait in the top's ingress until the lane takes them, and such a beat counts from the cycle in which the lane takes it. A broadcast write switches each lane at its own edge inside the window of the whole broadcast. Each register switches at one edge, but a change that spans several registers (the two halves of a mask, or a mask and a size) is mixed for the beats between their accesses. The value of a size or mask register in the cycle of a ring access is therefore defined for each beat. A beat that cuts under the new value moves every later cut of its file, so a test that changes sizes or masks under traffic cannot accept either value beat by beat. It must find, for each lane and each write, one edge in the window that gives exactly the descriptors seen.

A gear table access (read or write of ``GEAR[i]``) lowers ``in_tready`` of the lane for one cycle and uses the macros in the following cycle, when no beat is waiting for them. Every beat accepted by the lane before that cycle looks up the old entry, and every beat after it the new one. At the top ports, a beat accepted on ``sN_axis`` at least 16 cycles after the write's response sees the new entry, and a beat accepted before the request was sent sees the old one, unless it still waits in the top's ingress when the access takes the macros (up to two beats, under backpressure).

A reset that meets a gear write leaves entry i either as it was or holding ``{wdata, GEAR_STAGE}``, the same in all eight macros, and changes no other entry. Which of the two it holds depends on where the reset falls against the access and is not specified. A write cut by ``rst_n`` alone is answered, with ``error`` unless the access finished before the reset reached the lane's ring station, and a write answered without ``error`` has taken effect. A write in flight when ``ring_rst_n`` is asserted, alone or with ``rst_n``, has the outcome given under Register ring. A gear access offered once the last of the resets has ended is served normally.

BIST registers are not in the lane: each lane reports ``bist_done`` and ``bist_fail[8:0]`` to the top.

Lane ports
----------

The lane ports are for integration only: the lane is tested where it stands, through the top. All ports lie on the lane's spine edge, in the 60 um nearest the middle of the strip. Every input is registered at the lane's edge and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``, ``ring_clk``
     - in
     -
     - clocks
   * - ``rst_n``, ``ring_rst_n``
     - in
     - ``clk``, ``ring_clk``
     - resets, already synchronised by the top
   * - ``in_tdata[63:0]``, ``in_tkeep[7:0]``, ``in_tlast``, ``in_tvalid``
     - in
     - ``clk``
     - beat from the top's ingress stage
   * - ``in_tready``
     - out
     - ``clk``
     - AXI4-Stream ready, from a register
   * - ``desc_tdata[63:0]``, ``desc_tvalid``
     - out
     - ``clk``
     - descriptor, ``stream`` field 0
   * - ``desc_tready``
     - in
     - ``clk``
     - transfer of the descriptor shown in the previous cycle (ready latency one)
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - in
     - ``ring_clk``
     - ring flits from the previous station
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - out
     - ``ring_clk``
     - ring flits to the next station
   * - ``bist_start``
     - in
     - ``clk``
     - one-cycle pulse: start March C-
   * - ``bist_done``, ``bist_fail[8:0]``
     - out
     - ``clk``
     - BIST result, held until the next start or reset
   * - ``test_mode``, ``mbist_mode``, ``scan_en``
     - in
     - static
     - test controls
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     -
     - chains 0 to 8 on ``clk``, chain 9 on ``ring_clk``

Descriptor handshake
~~~~~~~~~~~~~~~~~~~~

The descriptor port has a ready latency of one cycle. The lane shows a descriptor on ``desc_tdata`` with ``desc_tvalid`` high. When the top takes it into its own register at an edge, it drives ``desc_tready`` high in the cycle before that edge. The lane registers ``desc_tready`` at that edge and, at the next edge, treats the descriptor as transferred and shows the next one. So the lane shows the taken descriptor for one more cycle, and the top never drives ``desc_tready`` of one lane high in two consecutive cycles. Each lane therefore delivers at most one descriptor every two cycles.

Ring frame
~~~~~~~~~~

The ring is a daisy chain of 16-bit flits on ``ring_clk``, from the top's root through the top's station and lanes 0 to 3 back to the root. A frame is four flits on four consecutive cycles with ``valid`` high:

.. list-table::
   :header-rows: 1

   * - Flit
     - Bits
     - Meaning
   * - 0
     - 15:14
     - kind: 1 read request, 2 write request, 3 response
   * - 0
     - 13
     - broadcast (address 15)
   * - 0
     - 12
     - error
   * - 0
     - 11:8
     - hops: stations still to pass before the target
   * - 0
     - 7:0
     - stamp: the root's count of ``ring_clk`` cycles at the take, modulo 256 (a request); 0 (a response)
   * - 1
     - 15:0
     - address
   * - 2
     - 15:0
     - data bits 15:0
   * - 3
     - 15:0
     - data bits 31:16

The root sends a request with hops equal to ``addr[15:12]``. A station passes a frame on, one register per flit, and decrements hops in flit 0 of each request that is not for it. A station serves a request whose hops is 0 (a lane also serves every broadcast): it takes the whole frame, makes the access through its handshake into the core domain, and sends on a response frame (kind 3, read data in flits 2 and 3, error set as above). A lane sends a broadcast on as a request, with its own error ORed into bit 12 and the stamp it came with. Every station counts ``ring_clk`` cycles as the root does, from the end of the ring reset, so the stamp tells it how long ago the request was taken. A station makes no access for a request, and answers it with ``error``, if its synchroniser has shown the core domain in reset at the second ``ring_clk`` edge after the take or later. A frame stays on the ring for well under 256 cycles. Only one frame is on the ring at a time, and a request to ``ID`` sends none (Top registers). The root completes the request with the frame that comes back: a response gives its data and error; a broadcast request gives its error bit and data 0; any other request gives ``error``.

Order of events on shared resources
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Two or more lanes offer a descriptor in one cycle
     - round robin: the lane after the last granted lane wins; a lane granted in the previous cycle is passed over
   * - Gear access and a beat's lookup
     - the access waits one cycle with ``in_tready`` low, then owns the macros for one cycle; beats before use the old entry, beats after the new one
   * - Register write and a beat in the resolve loop
     - the write takes effect at one edge; beats are wholly before or after it
   * - Reset during a gear write
     - entry i holds its old or its new value, the same in all eight macros; the response is given under Lane registers
   * - Counter read and increment in one cycle
     - the read returns the value before that edge's increment
   * - Counter clear and increment in one cycle
     - the counter is 0
   * - Ring access to a core domain in reset
     - response with ``error``, no effect
   * - ``BIST_CTRL`` start while BIST runs or with ``mbist_mode`` 0
     - refused with ``error``
   * - Cut and tail in one beat
     - the cut's descriptor first, then the tail's, on consecutive places of the stream's queue
