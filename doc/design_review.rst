Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it and reported the faults they could show. A second reading of the plan later added the case R2-1, and the review of the 4:1 outline and its power grid added the cases R3-1 to R3-8, worked on the Floorplan, Power and Sizes sections and the requirements alone. The review of the spare cells and revision added the cases R4-1 to R4-9, worked on the specification's Spare cells and revision, Clocks, Scan, Power, Floorplan and Register ring sections, the interface's Register ring section and ``ID`` register, and the requirements alone. The review of a pipeline stage proposed for release 1.2 (match registers for the mask tests at a new stage E6, each byte's hash formed beside its gear macro) added the cases R5-1 to R5-11, worked on the changed Lane pipeline, Descriptor queue, Latency and Floorplan text, the interface's register timing and ``ID``, and the requirements alone. The stage was not taken, because it made the lane's routing worse (run record of the band, K22 to K25), so the cases that concern it are closed with it, and the others are fixed in the release text. The review of the gear write data carried on the ingress wires (specification, Gear table access), worked on that section, the pipeline table and the Floorplan paragraph and the requirements alone, added the cases R6-1 to R6-13. The review of release 1.4's floor of 64 for ``MIN_SIZE`` and ``MAX_SIZE``, worked on the changed Cut rules, Descriptor queue, Latency and Throughput text, the interface's Register ring, Top registers and Lane registers sections, the RTL patch and the requirements, added the cases R7-1 to R7-8. Its reviewer also ran its own cases on a patched copy of the RTL: refused and taken writes at 63, 64, 0x0001_0005, 0x0002_003F and 0xFFFF_FFFF through one lane and through address 15, 60 four-stream runs with 253 refused writes under traffic in which every descriptor followed the rules with unchanged sizes, and 40 runs of the aligned cut-and-tail burst at the floor, whose worst latency was 15. A reading of release 1.4's records and outputs before release 1.5 added the cases R8-1 to R8-3. A reading of release 1.6's plan for clock gates against release 1.5's RTL and flow added the cases R9-1 to R9-3, and found sound that a FIFO gate after the BIST collar keeps BIST's clocks, that the FIFO model holds its read data while its read enable is low, that a test enable on ``scan_en`` opens every gate in shift, and that no flop is added, so the chains stay within 400. A fault found in release 1.6 at the ring's reset rules added the case R10-1. Each row gives the failing case, the fix now in the specification, and the bench run (``+test=NAME``, see the testbench's run list) or flow run that covers it.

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
   * - R3-1
     - The strip at about 198 mW draws 283 mA a rail at 0.7 V. With bumps on a 50 um grid per rail placed anywhere on the 438.7 x 110.7 um strip, 16 to 27 bumps a rail carry 10 to 18 mA each; with the worst offset (8 x 2 bumps, 48.7 um from the east edge) M8 and M9 would need 44% coverage a rail to stay within 2.0%.
     - serious
     - The bump grid is fixed to the strip: rows and columns about its middle, stated in the specification (Power), and M8 and M9, which carry only supplies, are sized for it.
     - sign-off ``ir`` at the top, and the drop by segment in the IR run record
   * - R3-2
     - The lane's 0.5% is measured from its M6 pins, so the drop along those straps between the top's V6 cuts falls to nobody. With M7 every 50 um a rail, that is 15.8 mV on a 0.288 um strap, more than the top's whole share.
     - serious
     - The top's M7 over the lanes stands at most 15 um apart a rail, and its drop along the lanes' M6 pins counts in the top's 2.0% (sign-off measures the top with the lanes' grids in place).
     - sign-off ``ir`` at the top
   * - R3-3
     - The FIFO macro draws 6.1 mW in 281 um2, 4.8 times the lane's average density; with M5 at 1.8 um and two V5 cuts a crossing the local drop is about 3.4 mV, above the lane's 0.5% (3.5 mV at 0.7 V).
     - minor
     - None in the plan; the lane's sign-off reports its worst point, and the grid is changed if it lies over the FIFO.
     - sign-off ``ir`` of the lane
   * - R3-4
     - With every 1 um keep-out inside the core, 3,968 sites give 3,994 to 3,998 um2 of free rows, 54.0 to 54.1%, not 53%. 53% holds only with macro 1 against the west core edge and the FIFO in the core's north-east corner.
     - minor
     - The specification states both positions, which the macro placement script gives, and the floorplan check measures the utilization of the rows actually made.
     - the floorplan check's ``macro_row`` and ``utilization`` items
   * - R3-5
     - The requirements give 2.0 mW a gear macro and 1.5 mW a FIFO macro; the analysis takes the views' 3.0 and 6.1 mW, 35% more current for the strip.
     - minor
     - None: the views' figures are the higher ones, so the drop is judged on the more pessimistic load. The specification (Power) says so.
     - sign-off ``power`` and ``ir`` at both levels
   * - R3-6
     - The drop shares are given only as percentages. At the slow corner's 0.63 V, 2.0% is 12.6 mV; at 0.7 V it is 14 mV.
     - minor
     - The specification gives the shares in mV at 0.7 V, the supply that sign-off's drop analysis uses, together with the slow corner's figures.
     - sign-off ``ir`` (its log states the 0.7 V supply)
   * - R3-7
     - The mirrored copies' M5 pins land on the top's tracks only because the channel is 211.5 tracks; a channel of 212 tracks (10.176 um) passes the stated rule and puts every MY and R180 pin 0.024 um off track.
     - minor
     - The rule is stated in full: the lane a whole number of M5 tracks, the channel a whole number and a half. The top's floorplan reports every lane pin off track and stops on one.
     - the top floorplan's ``pins off track`` lines for all four lanes
   * - R3-8
     - The 186 west ports on every second M4 and M6 track fill 196 places in the 10.8 um spine, and the floorplan found only 153 that were free of the lanes' keep-outs.
     - serious
     - The west ports take every track, 5.4 um of the edge.
     - the top floorplan (``pins: west edge``) and the strip check's ``pins`` item
   * - R4-1
     - A fix on the core side of a lane's station (holding the acknowledge until the request falls, or a state bit in ``u_regs``) needs a flop on ``clk``. All four lane groups at ``u_station`` and ``u_regs`` had their flops on ``ring_clk``, so the fix would add an unsynchronised crossing. The top's ring root groups have the same gap for the core side of the top's station.
     - serious
     - Two lane groups sit at ``u_station`` on ``ring_clk`` and two at ``u_regs`` on ``clk``. A fix on the core side of the top's station takes its flop from a group at the counters (specification, Clocks, and Count and placement).
     - the spare check at every layout stage: each spare flop is clocked by the clock its group lists, ``clk`` or ``ring_clk`` (runs L9 and T10, runs/eco_readiness.rst)
   * - R4-2
     - ``SDFHx1_ASAP7_75t_L`` has only a QN output, so the AO22 that holds a new state bit has no true output to feed back, and the kit's flops have no reset pin, so the bit comes up unknown and a handshake gated by it is unknown after reset. The seven-cell state bit needs ten cells and the 12-cell group cannot also take its second fix.
     - serious
     - The state bit takes an inverter on QN and a NAND2 and inverter for a synchronous reset. A group is 15 cells (5 INV, 3 NAND2), 5.292 um of row, and a lane carries 240 spare cells, about 23 um2 (specification, Fixes and the group, and Count and placement).
     - not yet covered: no metal-only change has been made. The four-state reset check and the equivalence of the changed netlist must cover the first one
   * - R4-3
     - The unused tie cell of a ``REVISION`` bit has no net, so placement can leave it anywhere in the top. Flipping bit 1 from 0x01 to 0x03 may then need a new wire through the spine, the top's most crowded routing.
     - serious
     - Each bit's two tie cells are placed abutted beside the ring root's ``ID`` response logic before global placement and then fixed (specification, Revision field).
     - the spare check at every layout stage: every ``*g_revision*u_tie_*`` pair fixed and abutting in one row (run T10)
   * - R4-4
     - Only a metal-only revision had to give ``REVISION`` a new value. A later layout that changes the base layers could keep 0x01, and software could not tell it from release 1.1.
     - minor
     - Every later layout gets a new value, a base-layer change through the localparam ``REVISION`` (specification, Revision field, and interface, Top registers).
     - ``+test=identity`` (an extra bench run) and ``ring`` read ``ID`` against the value of the RTL
   * - R4-5
     - A metal change that moves the tie wires to 0x02 is checked against an RTL whose ``REVISION`` is still 0x01, so the ECO's equivalence fails on ``ID`` or the identity test reads a stale value.
     - minor
     - The metal change's RTL patch sets ``REVISION`` to the new value (specification, Revision field).
     - not yet covered: no metal-only change has been made. The equivalence of the changed netlist and ``+test=identity`` on the patched RTL must cover the first one
   * - R4-6
     - "Clocked like the logic beside them" leaves open whether a spare flop beside gated logic hangs behind its ``chk_clock_gate``. A fix whose state bit must change while that gate is closed then misses the event.
     - minor
     - Every spare flop is on the ungated part of its clock's tree, and a fix controls its load through the AO22 (specification, Clocks).
     - in part: the flow joins each spare flop's clock pin to the clock port's net before the tree is built, and the spare check confirms its clock at every stage, but no report shows that no clock gate stands in its branch
   * - R4-7
     - A foreseen fix in the resolve loop adds two LVT gates and a wire from its group to a one-cycle loop, and no threshold can be changed by metal. Release 1.0's lane signed off with +10.7 ps of setup at SS, and nothing reports the slack left at the endpoints that the fixes target.
     - minor
     - The flat timing at the slow corner reports the worst setup slack at the registers of the resolve loop, the arbiter and the ring stations (specification, Spare cells and revision).
     - the flat timing check's places table: worst setup at SS at the resolve loop, the ring stations, the arbiter and the ring root (run F2, runs/flat_timing.rst)
   * - R4-8
     - The specification said one site less in the channel would leave the ratio's range. 219 sites give 440.370 um and 3.9207, still inside it.
     - minor
     - The next channel width that keeps the mirrored pins on track is 212 sites (11.448 um, ratio 3.917), which leaves the range (specification, Floorplan).
     - the strip check's ratio and the top floorplan's ``pins off track`` lines
   * - R4-9
     - The band's routing capacity is still a one-sentence placeholder that points to a run record. The release's routing margin in the band has no figure for capacity, demand or margin, so neither a metal fix nor a reviewer can check it.
     - serious
     - Open: the capacity and the carry-save chain's demand are to be derived from the lane's global route, and the section must then give both and the margin.
     - the band record (runs K1 to K21, runs/band.rst): the count is written, and the band has no margin inside the outline, which stays open for a decision
   * - R5-1
     - The 16-cycle bound rests on how fast a descriptor gets from the FIFO back to the output register, which the text did not give, nor the latency of a beat's second descriptor. With a refill of four edges the aligned burst ends one cycle late.
     - serious
     - The specification (Latency) gives the refill, a FIFO read at the edge after the write and the output register at the edge after that, and the second descriptor's three cycles. Without the stage the worst case is 15 cycles.
     - in part: the bench's latency bound in ``workload``, ``cases`` and ``short_files`` (largest measured 11); no run forces the aligned four-stream burst, so the worst case rests on the argument
   * - R5-2
     - Three paths across the macro row would have had to close in one cycle with no stage to spare: h_0 to the adder of byte 1, the prefix chain along the row, and the lane's input register to gear macro 1's address, longer once the ports move east.
     - serious
     - The first two are closed with the stage, which was not taken. The input register's path stays, with the ports east of the macro row (specification, Floorplan).
     - the lane flow's setup at every stage and sign-off ``timing`` of the lane (runs K26 and L10, runs/band.rst)
   * - R5-3
     - The flow-control count and the latency bound seemed to assume ``MIN_SIZE`` of 64 or more, while any value from 9 is accepted.
     - serious
     - Release 1.3 stated that the count of 8 descriptors in seven beats holds for every accepted size, 9 or more, and that the latency bound alone needs ``MIN_SIZE`` of 64 or more. Release 1.4 refuses sizes below 64, so the bound holds for every accepted size (R7-1 to R7-8).
     - in release 1.3, the search over all beat sequences for sizes of 1 to 19 (runs/rtl_freeze.rst, Other size combinations) and ``size_limits`` with sizes of 9 and 63; in release 1.4, ``small_sizes`` and ``size_limits`` with sizes of 64 and more (run B7)
   * - R5-4
     - The text did not say where ``in_tready`` acts, which cycle's count lowers it, or how many places there are, so the count of beats in flight could not be checked.
     - minor
     - The specification (Descriptor queue) states that the skid register holds the refused beat, that the count of the cycle lowers ``in_tready`` at the next edge, the 130 places and the beats not yet counted, seven since release 1.4 (R7-2).
     - ``backpressure``, which fills the FIFO with ``m_axis_tready`` low and checks every descriptor
   * - R5-5
     - Without backpressure the FIFO never fills, so a coverage goal of a full FIFO can be met only with the output held back.
     - minor
     - The specification (Descriptor queue) says the FIFO holds a few descriptors at most without backpressure.
     - ``backpressure``
   * - R5-6
     - The register timing gives no rule for a change that spans several registers, such as a mask's two halves.
     - minor
     - The interface (Lane registers) states that such a change is mixed for the beats between the accesses, and that each register switches at an edge between the request's acceptance and its response.
     - ``register_switch``: mask halves alone, a mask half with a size, and broadcasts, written while every stream runs; for each lane and write, one edge of that window must give exactly the descriptors seen
   * - R5-7
     - The excerpt showed "Gear table access" without its text.
     - editorial
     - None: the section is whole in the specification; the excerpt given to the review had lost it.
     - not applicable
   * - R5-8
     - Bubbles, reset, ``mbist_mode`` and the byte count would have had to travel beside the match bits.
     - minor
     - Closed with the stage, which was not taken.
     - not applicable
   * - R5-9
     - The place of the match registers was ambiguous; beside the macros they would have left the long wire in the resolve loop's cycle.
     - minor
     - Closed with the stage, which was not taken.
     - not applicable
   * - R5-10
     - The steady-state argument counted file ends only, not cuts inside a file.
     - minor
     - The specification (Latency) bounds a stream's descriptors in any w beats by 2 + floor((w - 1) / 4), so four streams make at most w + 7 in w cycles and none waits more than 7 cycles behind the pipeline's 8.
     - the argument; the bench's latency bound as for R5-1
   * - R5-11
     - Wording: the uncontended latency was stated twice, a figure had no run, and the count of hash bits assumed a 64-bit hash.
     - editorial
     - Closed with the stage's text, which was not taken; the Latency section states the uncontended latency once.
     - not applicable
   * - R6-1
     - As written, byte k of the input register went to macro k's address during a write too, so each macro would store the entry at another index.
     - serious
     - The specification (Gear table access) states that the collar's address mux takes entry i for every macro during the access; the write data bytes reach only the write data pins then.
     - ``ring``: every entry of every macro is written and read back through ``GEAR_READ_SEL`` (check_gear_tables), and gear writes and reads in traffic
   * - R6-2
     - The valid, keep and last fields of the input register at the access edge were not given; taken from ``in_tvalid`` alone, the write data would count as a beat.
     - serious
     - The specification states that the valid bit is 0 at that edge, because ``in_tready`` was low in the cycle before, and the top's skid register keeps the refused beat.
     - ``ring`` (gear writes in traffic, with every descriptor and counter checked) and ``cases``
   * - R6-3
     - The path from the input register to the macros had no budget, and each wire now reaches all eight macros, with hold at the nearest one.
     - serious
     - The specification states that the path is timed in one cycle with no exception; setup at SS and hold at FF are sign-off's slack items.
     - sign-off ``timing`` (slack) of the lane, in every mode and corner
   * - R6-4
     - The crossing from the ring side now ends at the lane's input register, with no rule for the data's stability.
     - serious
     - The station holds the write data from the request to the acknowledge, and the bound on every crossing into the core covers this path (specification, Gear table access and Clocks).
     - sign-off ``crossings`` and ``exceptions`` of the lane
   * - R6-5
     - A reset during the access had no stated outcome.
     - serious
     - The outcome is that of a request in flight (interface, Register ring). The interface (Lane registers) adds that the entry holds its old or its new value in all eight macros, and when ``rst_n`` alone answers the write.
     - ``gear_reset``: each reset alone and both together in every cycle from 8 before to 3 after a gear write's access cycle, found at the ports, at two ring clock rates in traffic; every macro is read back after each reset
   * - R6-6
     - The ingress port path now has a select in front of the input register.
     - minor
     - The select comes from registers (the access step and the station's write flag), and the port budget is unchanged; sign-off times the path.
     - sign-off ``timing`` of the lane (the port paths are its worst)
   * - R6-7
     - The alignment of ``in_tready`` with the top's skid register was questioned.
     - minor
     - None: the change does not alter ``in_tready`` or the skid register.
     - ``backpressure``, ``ring``
   * - R6-8
     - The spacing of accesses and the latency across an access were not stated.
     - minor
     - None: both are as before the change; each access costs one cycle of ``in_tready``.
     - ``ring`` (gear writes in traffic, with the latency bound)
   * - R6-9
     - An access while ``mbist_mode`` is 1 was not addressed.
     - minor
     - None: unchanged by this change; the collars give the macros to the BIST engine then.
     - ``bist``
   * - R6-10
     - The read data's return path and the routing count before and after were not given.
     - minor
     - The read path is unchanged (capture registers to the lane registers); the count is in the band's run record.
     - runs K34 to K41 (runs/band.rst)
   * - R6-11
     - The width and bit order of ``{wdata, GEAR_STAGE}`` were not given.
     - minor
     - The specification gives ``wdata`` in bits 63:32; the interface gives each register's bits.
     - ``ring``
   * - R6-12
     - The write data pins and the 64 wires now switch every cycle, which adds power.
     - minor
     - The specification says so; sign-off's power of the lane includes it.
     - sign-off ``power`` of the lane (run L11 against L10)
   * - R6-13
     - The Floorplan's "the ingress beat does not enter the band" conflicts with the wires along the row, and the E2 row of the pipeline table was not updated.
     - editorial
     - The Floorplan says that no port enters the band; the E2 row gives the access's address and write data.
     - not applicable
   * - R7-1
     - The change held only the RTL patch, and the bench still expected ``ID`` 0x4348_4B03, the floor of 9 and sizes below 64: on the patched RTL ``identity``, ``ring``, ``size_limits``, ``backpressure`` (its fast fill at 9), ``short_files`` (``MAX_SIZE`` 9) and ``random`` failed.
     - serious
     - The bench patch (eco/tb.patch) expects 0x4348_4B04, tests 63 refused and 64 taken, and moves every run to sizes of 64 or more.
     - ``make eco-sim``, 17 of 17 runs on the patched RTL (run B7)
   * - R7-2
     - ``in_tready`` is a register, so at the last cycle whose count is 122 or less seven beats are not yet counted, not six. A lane driven without the throttle, its port held, takes a cut-and-tail beat at E5 and six one-beat files behind it: the places taken reach 130 and nothing is lost, but the text's bound of seven reads as a beat of margin that is not there.
     - minor
     - The specification (Descriptor queue) counts seven beats, which make at most 8 descriptors and fill the 8 free places exactly.
     - ``backpressure`` fills the FIFO only as fast as the throttle allows (3 descriptors in 5 beats), so the case without the throttle rests on the argument (run B7)
   * - R7-3
     - The integration notes (Bring-up) still said that writes below 9 are refused.
     - minor
     - They give the floor of 64.
     - ``size_limits``
   * - R7-4
     - R5-3 gave the floor of 9 as the rule in force, and its covering runs used sizes that release 1.4 refuses.
     - minor
     - R5-3 now says what each release states and names the runs of release 1.4.
     - not applicable
   * - R7-5
     - The Cut rules did not say that the floor reads bits 16:0, so a write of 0x0002_0005 seemed to be taken as 131,077.
     - editorial
     - The Cut rules say bits 16:0, as the interface does.
     - ``size_limits``, with 0x0002_0040 taken and 0xFFFE_003F refused
   * - R7-6
     - The Cut rules said that the flow control rests on the floor of 64, but it needs a least chunk of only 8; the latency bound and the rate need 56.
     - editorial
     - The Cut rules name the latency bound and the rate.
     - the argument; ``backpressure``
   * - R7-7
     - The README still described release 1.3 and ``ID`` 0x4348_4B03 after the change was specified.
     - editorial
     - The README describes release 1.4.
     - not applicable
   * - R7-8
     - The Latency section gave the least chunk as about 56 bytes. It is exactly 56: at 55 one stream makes 4 descriptors in 8 beats against the bound of 3 (a 2-byte ``tlast`` beat cut at byte 1, six full beats, an 8-byte ``tlast`` beat cut at byte 7).
     - editorial
     - The Latency section gives 56.
     - ``small_sizes`` on release 1.3: 56 holds the bound, 55 does not (run B7)
   * - R8-1
     - The released function stood in two places: rtl/ and tb/ held release 1.3, and eco/ patched them. An integrator who synthesised rtl/ got a design that takes ``MIN_SIZE`` and ``MAX_SIZE`` below 64, which loses the cut-latency bound and the rate (run B7).
     - serious
     - Release 1.5 applies the patches to rtl/ and tb/ with ``REVISION`` 0x05, lays out both levels from rtl/, and takes release 1.4's patches, scripts and checksums out of the tree (they stay at commit 1ad9888).
     - ``make sim`` (17 of 17, ``small_sizes`` and ``size_limits`` among them) and sign-off of both levels on rtl/ (runs B8, L18, T60)
   * - R8-2
     - The bench held the expected ``ID`` as a constant, so a bench that must stay unchanged through a later release could not follow that release's ``REVISION``, and nothing kept a release from reusing an earlier value.
     - minor
     - Each configuration that runs the bench defines ``CHK_EXPECTED_REVISION``, which the RTL never reads; a run without it fails. ``make release-check`` compares the configurations with each other and with every release's value in runs/release.rst.
     - run B8: no value stops at 0 ns; 4 fails ``identity``, ``ring`` and ``resets`` on the RTL and ``identity`` on T60's final top netlist; ``make release-check`` fails on a reused value and on a configuration that disagrees
   * - R8-3
     - The top's own sign-off read hold at FF about 9 ps more optimistic than the flat run (+9.9 against +1.0 ps, T55 and F7), and setup at SS at the output ports 19.7 ps more optimistic. The flat run counted the port budgets from a lane register, since its mean clock arrival took in the lanes' registers, and the lanes' views came from the layout tool's extraction (5% more capacitance than sign-off's), which put 4.3 ps of hold and 8.1 ps of clock-to-output into the views.
     - serious
     - The flat run counts from the register that the top's sign-off counts from and reads sign-off's sequential views; the views that the top's sign-off, the strip's views and the hand-off read are written from the lane's sign-off extraction. The lanes' views carry the memories' doubled derate, because at their pins they stay up to 2.5% of an arc from the lanes' cells. The flat check compares both on every endpoint and fails where the top's own is more than 2 ps more optimistic.
     - the flat check's comparison: 42 items fail on release 1.4's outputs (F9), 18 on release 1.5's before the lanes' views were derated (F11), none after it (F12)
   * - R9-1
     - A register group gated by its load enable alone loses its synchronous reset and clears, because the kit's flops take reset only through D. The lane's size and mask registers would keep a ring write through ``rst_n`` (``MIN_SIZE`` would read 0x1_0040 instead of 2048), the top's counters would miss reset and the ring's clear, and four-state and random-start runs would leave sizes unknown.
     - serious
     - Each gate's enable is the OR of the load enable, the group's own reset and any clear (specification, Clocks, which states the rule once and lists each gate).
     - the locked bench's reset checks (``make sim``, 17 of 17), ``make sim-fourstate``, ``make sim-random-start``, ``make check-xreset``, the gate bench's ``resets`` run, and ``make check-gates`` (51 of 51 gates caught when held shut)
   * - R9-2
     - The lane's clock tree stage took every memory clock pin off its net and hung it on a copy of the nearest leaf buffer of ``clk``, following buffers only, so a gated FIFO pin would end on the ungated clock: the gates would drive nothing, equivalence would fail and the FIFO's 24.2 mW would stay.
     - serious
     - The stage keeps a gated memory pin on its gate and hangs the gate on the tree, and a check at the end of the stage and in the final stage fails where a pin or register that was gated before the stage ends on the ungated clock.
     - the check failed on the stage as it stood (four faults, both FIFO pins on the ungated clock), and passes on every layout since; the equivalence check of the routed lane, which failed with the FIFO's pins put back on ``clk``; the FIFO's clock edges in the workload (run P4)
   * - R9-3
     - Gating the gear memories' write data or clock would bring back the 64 wires that release 1.2 took off the macro row for about 0.03 mW, because their enable is high in 99.99% of the cycles.
     - minor
     - The gear memories stay as they are (specification, Clocks).
     - not applicable
   * - R10-1
     - A ring request in flight when ``rst_n`` is asserted for its minimum length is served after the release, without ``error``, with the registers that the reset cleared. A lane station looked at the core reset only while it waited on its handshake, and its view of a 57.6 ns reset, about six ``ring_clk`` cycles, can begin and end before the frame reaches it. A gear write then leaves ``{wdata, 0}``, size and ``GEAR_STAGE`` writes outlive the reset, reads return reset values, and later lanes of a broadcast keep the write.
     - serious
     - The root stamps each request with its ``ring_clk`` count, which every station keeps too, and a station cuts a request, with ``error`` and no access, if it has seen the core domain in reset at the second ``ring_clk`` edge after the take or later (specification, Register ring; interface, Register ring and Ring frame).
     - ``make sim-ring-reset``: every station and access, and each kind of broadcast write, with the reset's fall swept from 47 ns before the take to past the response, and requests offered just after the release; 21 of its 42 runs failed on release 1.6's RTL. Three of its runs are extra benches of the top's sign-off.
