// Clock gate testbench

`timescale 1ns/1ps

module chk_gates_tb;

  import chk_tb_pkg::*;

  localparam int FIFO_DEPTH = 128;
  // The lane lowers in_tready when fewer than 8 of its 130 places are free, so a lane fed one
  // descriptor every 16 beats stops with 122 words in its FIFO and one in its output register.
  localparam int QUEUE_PLACES = FIFO_DEPTH + 2;
  localparam int STOP_LEVEL = QUEUE_PLACES - 8;
  localparam int MARCH_CYCLES = 2560;
  localparam int BIST_CYCLE_LIMIT = 4000;
  localparam int CORE_RESET_CLK = 64;
  localparam int CORE_RESET_RING = 4;
  localparam int RING_RESET_RING = 8;
  localparam int RING_RESET_CLK = 16;
  // Edges after the release of rst_n by which a beat offered from the first cycle is taken
  localparam int READY_AFTER_RESET = 6;

  // Register map
  localparam int ALL_LANES = -1;
  localparam logic [11:0] INFO = 12'h000;
  localparam logic [11:0] BIST_CTRL = 12'h001;
  localparam logic [11:0] BIST_STATUS = 12'h002;
  localparam logic [11:0] BIST_FAIL_LO = 12'h003;
  localparam logic [11:0] BIST_FAIL_HI = 12'h004;
  localparam logic [11:0] BIST_CYCLES = 12'h005;
  localparam logic [11:0] BYTES_LO = 12'h010;
  localparam logic [11:0] BYTES_HI = 12'h011;
  localparam logic [11:0] CHUNKS = 12'h012;
  localparam logic [11:0] FORCED = 12'h013;
  localparam logic [11:0] FILES = 12'h014;
  localparam logic [11:0] MIN_SIZE = 12'h000;
  localparam logic [11:0] NORMAL_SIZE = 12'h001;
  localparam logic [11:0] MAX_SIZE = 12'h002;
  localparam logic [11:0] MASK_STRICT_LO = 12'h004;
  localparam logic [11:0] MASK_STRICT_HI = 12'h005;
  localparam logic [11:0] MASK_LOOSE_LO = 12'h006;
  localparam logic [11:0] MASK_LOOSE_HI = 12'h007;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] GEAR_STAGE = 12'h00C;
  localparam logic [11:0] GEAR_READ_SEL = 12'h00D;
  localparam logic [11:0] GEAR_BASE = 12'h100;

  // Ring access outcomes
  localparam int RING_OK = 0;
  localparam int RING_ERROR = 1;
  localparam int RING_CUT = 2;
  localparam int RING_TIMEOUT = 3;

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [63:0] s_tdata [STREAMS];
  logic [7:0] s_tkeep [STREAMS];
  logic [STREAMS-1:0] s_tlast = '0;
  logic [STREAMS-1:0] s_tvalid = '0;
  wire [STREAMS-1:0] s_tready;
  wire [63:0] m_tdata;
  wire m_tvalid;
  logic m_tready = 1'b0;
  logic ring_req_valid = 1'b0;
  logic ring_req_write = 1'b0;
  logic [15:0] ring_req_addr = '0;
  logic [31:0] ring_req_wdata = '0;
  wire ring_req_ready;
  wire ring_rsp_valid;
  wire [31:0] ring_rsp_rdata;
  wire ring_rsp_error;
  logic test_mode = 1'b0;
  logic mbist_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [47:0] scan_in = '0;
  wire [47:0] scan_out;

  chk_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s0_axis_tdata(s_tdata[0]),
    .s0_axis_tkeep(s_tkeep[0]),
    .s0_axis_tlast(s_tlast[0]),
    .s0_axis_tvalid(s_tvalid[0]),
    .s0_axis_tready(s_tready[0]),
    .s1_axis_tdata(s_tdata[1]),
    .s1_axis_tkeep(s_tkeep[1]),
    .s1_axis_tlast(s_tlast[1]),
    .s1_axis_tvalid(s_tvalid[1]),
    .s1_axis_tready(s_tready[1]),
    .s2_axis_tdata(s_tdata[2]),
    .s2_axis_tkeep(s_tkeep[2]),
    .s2_axis_tlast(s_tlast[2]),
    .s2_axis_tvalid(s_tvalid[2]),
    .s2_axis_tready(s_tready[2]),
    .s3_axis_tdata(s_tdata[3]),
    .s3_axis_tkeep(s_tkeep[3]),
    .s3_axis_tlast(s_tlast[3]),
    .s3_axis_tvalid(s_tvalid[3]),
    .s3_axis_tready(s_tready[3]),
    .m_axis_tdata(m_tdata),
    .m_axis_tvalid(m_tvalid),
    .m_axis_tready(m_tready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_req_valid(ring_req_valid),
    .ring_req_write(ring_req_write),
    .ring_req_addr(ring_req_addr),
    .ring_req_wdata(ring_req_wdata),
    .ring_req_ready(ring_req_ready),
    .ring_rsp_valid(ring_rsp_valid),
    .ring_rsp_rdata(ring_rsp_rdata),
    .ring_rsp_error(ring_rsp_error),
    .test_mode(test_mode),
    .mbist_mode(mbist_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "";
  int seed = 1;
  int error_count = 0;
  string first_error = "";
  int clk_period_ps = 889;
  int ring_period_ps = 10000;
  random_source program_random;
  random_source sink_random;
  traffic_source traffic;
  chunk_reference reference;

  function automatic void fail(string message);
    error_count = error_count + 1;
    if (error_count == 1)
      first_error = message;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count >= 10)
      $fatal(1, "BENCH FAIL: stopped after %0d errors, first: %s", error_count, first_error);
  endfunction

  // Core side: beats, descriptors and the core reset
  int edge_count = 0;
  int reset_edges = 0;
  int release_edges = 0;
  realtime core_release_time = 0.0;
  bit checks_on = 1'b0;
  bit reset_done = 1'b0;
  bit release_waiting [STREAMS];
  int release_taken [STREAMS];
  int last_accept_edge = 0;
  longint beats_accepted = 0;
  int descriptors_seen = 0;
  int stream_descriptors [STREAMS];
  int tail_pairs = 0;
  int refused_beats [STREAMS];
  bit sink_stall = 1'b1;
  int ready_percent = 100;
  bit previous_held = 1'b0;
  logic [63:0] previous_data = '0;
  int previous_desc_edge [STREAMS];

  function automatic bit sink_ready();
    if (sink_stall)
      return 1'b0;
    return ready_percent >= 100 || sink_random.chance(ready_percent);
  endfunction

  function automatic void take_descriptor(logic [63:0] value);
    int stream;
    expected_t entry;
    stream = int'(value[1:0]);
    descriptors_seen = descriptors_seen + 1;
    if ($isunknown(value)) begin
      fail($sformatf("m_axis_tdata has unknown bits: %h", value));
      return;
    end
    if (reference.expected[stream].size() == 0) begin
      fail($sformatf("unexpected descriptor %s", describe(value)));
      return;
    end
    entry = reference.expected[stream].pop_front();
    if (entry.descriptor !== value)
      fail($sformatf("stream %0d: expected %s, got %s", stream, describe(entry.descriptor), describe(value)));
    if (entry.accepted_edge == previous_desc_edge[stream] && value[60])
      tail_pairs = tail_pairs + 1;
    previous_desc_edge[stream] = entry.accepted_edge;
    stream_descriptors[stream] = stream_descriptors[stream] + 1;
    reference.count_descriptor(value);
  endfunction

  always @(posedge clk) begin : core_side
    beat_t beat;
    bit accepted;
    bit transfer;

    edge_count = edge_count + 1;

    // Track the core reset, and forget what it discards once it ends
    // Beats and descriptors count from the end of the first reset.
    if (rst_n === 1'b0) begin
      reset_edges = reset_edges + 1;
      release_edges = 0;
    end else if (reset_edges > 0) begin
      reset_edges = 0;
      release_edges = 1;
      reset_done = 1'b1;
      for (int s = 0; s < STREAMS; s++)
        reference.reset_lane(s);
    end else if (release_edges > 0 && release_edges < 1000000) begin
      release_edges = release_edges + 1;
    end

    for (int s = 0; s < STREAMS; s++) begin
      accepted = s_tvalid[s] && s_tready[s] === 1'b1;
      if (checks_on && reset_edges >= 4 && s_tready[s] !== 1'b0)
        fail($sformatf("s%0d_axis_tready is %b while rst_n is asserted", s, s_tready[s]));
      if (checks_on && reset_edges == 0 && $isunknown(s_tready[s]))
        fail($sformatf("s%0d_axis_tready is unknown", s));
      if (release_edges == 1) begin
        release_waiting[s] = s_tvalid[s] && checks_on && !mbist_mode;
        release_taken[s] = release_waiting[s] ? 0 : -1;
      end
      if (accepted) begin
        if (release_waiting[s])
          release_taken[s] = release_edges;
        release_waiting[s] = 1'b0;
        if (mbist_mode)
          fail($sformatf("stream %0d: beat accepted with mbist_mode set", s));
        else if (reset_edges == 0 && reset_done)
          reference.predict(s, s_tdata[s], s_tkeep[s], s_tlast[s], edge_count);
        beats_accepted = beats_accepted + 1;
        last_accept_edge = edge_count;
      end else if (s_tvalid[s] && reset_edges == 0) begin
        refused_beats[s] = refused_beats[s] + 1;
      end
      if (release_edges == READY_AFTER_RESET + 1 && release_waiting[s]) begin
        fail($sformatf("stream %0d: beat offered from the first cycle after rst_n not accepted within %0d cycles", s, READY_AFTER_RESET));
        release_waiting[s] = 1'b0;
      end

      // Offer the next beat
      if (!s_tvalid[s] || accepted) begin
        if (traffic.next_beat(s, beat)) begin
          s_tvalid[s] <= 1'b1;
          s_tdata[s] <= beat.data;
          s_tkeep[s] <= beat.keep;
          s_tlast[s] <= beat.last;
        end else begin
          s_tvalid[s] <= 1'b0;
        end
      end
    end

    // Descriptors, which hold while m_axis_tready is low
    transfer = m_tvalid === 1'b1 && m_tready;
    if (checks_on && reset_edges >= 4 && m_tvalid !== 1'b0)
      fail($sformatf("m_axis_tvalid is %b while rst_n is asserted", m_tvalid));
    if (checks_on && reset_edges == 0 && $isunknown(m_tvalid))
      fail("m_axis_tvalid is unknown");
    if (checks_on && previous_held && reset_edges == 0 && (m_tvalid !== 1'b1 || m_tdata !== previous_data))
      fail($sformatf("m_axis changed while m_axis_tready was low: %s became %s", describe(previous_data), describe(m_tdata)));
    if (transfer && reset_done)
      take_descriptor(m_tdata);
    previous_held = m_tvalid === 1'b1 && !m_tready && reset_edges == 0;
    previous_data = m_tdata;
    m_tready <= sink_ready();
  end

  // Ring master
  int ring_accesses = 0;

  function automatic string outcome(int result);
    case (result)
      RING_OK: return "ok";
      RING_ERROR: return "error";
      RING_CUT: return "no response";
      default: return "time-out";
    endcase
  endfunction

  function automatic logic [15:0] lane_address(int lane, logic [11:0] offset);
    return {lane < 0 ? 4'hF : 4'(lane + 1), offset};
  endfunction

  function automatic logic [15:0] top_address(logic [11:0] offset);
    return {4'h0, offset};
  endfunction

  // Request and response at the ring ports
  // The port blocks note the edge that accepts the request, take the request off at the next
  // falling edge and keep the response, so a request offered under ring_rst_n is served once
  // whenever the root takes it.
  bit ring_taken = 1'b0;
  bit ring_answered = 1'b0;
  logic [31:0] ring_answer_data = '0;
  logic ring_answer_error = 1'b0;

  always @(posedge ring_clk) begin : ring_port
    if (ring_req_valid && ring_req_ready === 1'b1 && !ring_taken) begin
      ring_taken = 1'b1;
      ring_accesses = ring_accesses + 1;
    end
    if (ring_rsp_valid === 1'b1 && ring_taken && !ring_answered) begin
      ring_answered = 1'b1;
      ring_answer_data = ring_rsp_rdata;
      ring_answer_error = ring_rsp_error;
    end else if (checks_on && ring_rst_n === 1'b1 && ring_rsp_valid === 1'b1) begin
      fail("ring response with no request in flight");
    end else if (checks_on && ring_rst_n === 1'b1 && $isunknown(ring_rsp_valid)) begin
      fail("ring_rsp_valid is unknown");
    end
  end

  always @(negedge ring_clk) begin : ring_request_off
    if (ring_taken)
      ring_req_valid = 1'b0;
  end

  // Drive a request from now on, at a falling edge of ring_clk or while ring_rst_n is asserted
  function automatic void ring_offer(bit write, logic [15:0] addr, logic [31:0] wdata);
    ring_taken = 1'b0;
    ring_answered = 1'b0;
    ring_req_valid = 1'b1;
    ring_req_write = write;
    ring_req_addr = addr;
    ring_req_wdata = write ? wdata : 32'd0;
  endfunction

  // Wait for the offered request to be taken and answered, looking at each falling edge
  task automatic ring_collect(output int result, output logic [31:0] rdata);
    int waited;
    int reset_seen;
    rdata = '0;
    waited = 0;
    reset_seen = 0;
    forever begin
      @(negedge ring_clk);
      if (ring_answered) begin
        rdata = ring_answer_data;
        if (ring_answer_error === 1'b1) begin
          result = RING_ERROR;
        end else begin
          result = RING_OK;
          if (ring_answer_error !== 1'b0)
            fail($sformatf("ring_rsp_error is %b", ring_answer_error));
        end
        return;
      end
      if (ring_rst_n !== 1'b1) begin
        reset_seen = reset_seen + 1;
        if (ring_taken && reset_seen >= 4) begin
          result = RING_CUT;
          return;
        end
      end else begin
        waited = waited + 1;
      end
      if (waited > (ring_taken ? 4000 : 2000)) begin
        ring_req_valid = 1'b0;
        result = RING_TIMEOUT;
        return;
      end
    end
  endtask

  task automatic ring_access(bit write, logic [15:0] addr, logic [31:0] wdata, output int result, output logic [31:0] rdata);
    @(negedge ring_clk);
    ring_offer(write, addr, wdata);
    ring_collect(result, rdata);
  endtask

  task automatic ring_write(logic [15:0] addr, logic [31:0] wdata, string label);
    int result;
    logic [31:0] rdata;
    ring_access(1'b1, addr, wdata, result, rdata);
    if (result != RING_OK)
      fail($sformatf("%s: write of %h to %h: %s", label, wdata, addr, outcome(result)));
    else if (rdata !== 32'd0)
      fail($sformatf("%s: write to %h returned data %h", label, addr, rdata));
  endtask

  task automatic ring_read(logic [15:0] addr, string label, output logic [31:0] rdata);
    int result;
    ring_access(1'b0, addr, 32'd0, result, rdata);
    if (result != RING_OK) begin
      fail($sformatf("%s: read of %h: %s", label, addr, outcome(result)));
      rdata = 'x;
    end
  endtask

  task automatic ring_expect(logic [15:0] addr, logic [31:0] expected, string label, logic [31:0] mask = '1);
    logic [31:0] rdata;
    ring_read(addr, label, rdata);
    if ((rdata & mask) !== (expected & mask))
      fail($sformatf("%s: %h reads %h, expected %h", label, addr, rdata & mask, expected & mask));
  endtask

  // Finish an access offered near a core reset's release, then repeat it while the core
  // domain still answers with error. Error is taken only for an access offered less than
  // ten ring cycles after the release.
  task automatic ring_settle(bit write, logic [15:0] addr, logic [31:0] wdata, string label,
                             bit offered, output logic [31:0] rdata);
    int result;
    realtime offered_at;
    int tries;
    tries = 0;
    forever begin
      if (!offered) begin
        @(negedge ring_clk);
        ring_offer(write, addr, wdata);
      end
      offered_at = $realtime;
      offered = 1'b0;
      ring_collect(result, rdata);
      tries = tries + 1;
      if (result == RING_OK)
        break;
      if (result != RING_ERROR || rst_n !== 1'b1 ||
          offered_at > core_release_time + 10.0 * ring_period_ps / 1000.0 || tries >= 20) begin
        fail($sformatf("%s: %s of %h after the release: %s on try %0d", label, write ? "write" : "read", addr, outcome(result), tries));
        rdata = 'x;
        return;
      end
    end
    $display("gates: %s: %s of %h answered on try %0d", label, write ? "write" : "read", addr, tries);
  endtask

  // Clock and reset waits
  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  function automatic realtime core_reset_length();
    realtime by_clk = CORE_RESET_CLK * clk_period_ps / 1000.0;
    realtime by_ring = CORE_RESET_RING * ring_period_ps / 1000.0;
    return (by_clk > by_ring ? by_clk : by_ring) + 1.0;
  endfunction

  function automatic realtime ring_reset_length();
    realtime by_ring = RING_RESET_RING * ring_period_ps / 1000.0;
    realtime by_clk = RING_RESET_CLK * clk_period_ps / 1000.0;
    return (by_clk > by_ring ? by_clk : by_ring) + 1.0;
  endfunction

  // Enter a mode under both resets
  task automatic power_up(bit bist);
    logic [31:0] info;
    int width;
    checks_on = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #0.1;
    mbist_mode = bist;
    test_mode = 1'b0;
    scan_en = 1'b0;
    clk_cycles(CORE_RESET_CLK + 8);
    ring_cycles(RING_RESET_RING + 2);
    @(negedge clk);
    rst_n = 1'b1;
    core_release_time = $realtime;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    clk_cycles(10);
    ring_cycles(6);
    checks_on = 1'b1;
    ring_read(top_address(INFO), "INFO", info);
    width = int'(info[7:0]);
    if (width < 48 || width > 64) begin
      fail($sformatf("INFO gives HASH_WIDTH %0d", width));
      width = 64;
    end
    reference.set_width(width);
    $display("gates: %s mode, INFO %h, HASH_WIDTH %0d", bist ? "bist" : "func", info, width);
  endtask

  // Gear entries for a small byte alphabet, written to every lane
  task automatic load_alphabet(int size);
    int value;
    bit wanted [ENTRIES];
    logic [63:0] entry;
    foreach (wanted[i])
      wanted[i] = 1'b0;
    traffic.alphabet.delete();
    while (traffic.alphabet.size() < size) begin
      value = program_random.range(0, 255);
      if (!wanted[value]) begin
        wanted[value] = 1'b1;
        traffic.alphabet.push_back(8'(value));
      end
    end
    foreach (traffic.alphabet[i]) begin
      value = int'(traffic.alphabet[i]);
      entry = program_random.next();
      ring_write(lane_address(ALL_LANES, GEAR_STAGE), entry[31:0], "gear stage");
      ring_write(lane_address(ALL_LANES, GEAR_BASE + 12'(value)), entry[63:32], "gear entry");
      for (int l = 0; l < STREAMS; l++) begin
        reference.gear[l][value] = entry;
        reference.gear_known[l][value] = 1'b1;
        reference.stage_value[l] = entry[31:0];
      end
    end
    $display("gates: %0d gear entries written to every lane", size);
  endtask

  task automatic program_lane(int lane, int min_size, int normal_size, int max_size, logic [63:0] strict, logic [63:0] loose);
    ring_write(lane_address(lane, MIN_SIZE), 32'(min_size), "MIN_SIZE");
    ring_write(lane_address(lane, NORMAL_SIZE), 32'(normal_size), "NORMAL_SIZE");
    ring_write(lane_address(lane, MAX_SIZE), 32'(max_size), "MAX_SIZE");
    ring_write(lane_address(lane, MASK_STRICT_LO), strict[31:0], "MASK_STRICT_LO");
    ring_write(lane_address(lane, MASK_STRICT_HI), strict[63:32], "MASK_STRICT_HI");
    ring_write(lane_address(lane, MASK_LOOSE_LO), loose[31:0], "MASK_LOOSE_LO");
    ring_write(lane_address(lane, MASK_LOOSE_HI), loose[63:32], "MASK_LOOSE_HI");
    for (int l = 0; l < STREAMS; l++)
      if (lane < 0 || lane == l)
        reference.set_sizes(l, min_size, normal_size, max_size, strict, loose);
  endtask

  function automatic logic [63:0] random_mask(int bits);
    logic [63:0] mask;
    int position;
    mask = '0;
    while (bits > 0) begin
      position = program_random.range(0, 47);
      if (!mask[position]) begin
        mask[position] = 1'b1;
        bits = bits - 1;
      end
    end
    return mask;
  endfunction

  // Every register of a lane against the reference
  task automatic check_lane(int lane, logic [3:0] read_select, string label);
    logic [31:0] high;
    high = 32'(reference.width_mask >> 32);
    ring_expect(lane_address(lane, MIN_SIZE), 32'(reference.min_size[lane]), {label, " MIN_SIZE"});
    ring_expect(lane_address(lane, NORMAL_SIZE), 32'(reference.normal_size[lane]), {label, " NORMAL_SIZE"});
    ring_expect(lane_address(lane, MAX_SIZE), 32'(reference.max_size[lane]), {label, " MAX_SIZE"});
    ring_expect(lane_address(lane, MASK_STRICT_LO), reference.strict[lane][31:0], {label, " MASK_STRICT_LO"});
    ring_expect(lane_address(lane, MASK_STRICT_HI), reference.strict[lane][63:32] & high, {label, " MASK_STRICT_HI"});
    ring_expect(lane_address(lane, MASK_LOOSE_LO), reference.loose[lane][31:0], {label, " MASK_LOOSE_LO"});
    ring_expect(lane_address(lane, MASK_LOOSE_HI), reference.loose[lane][63:32] & high, {label, " MASK_LOOSE_HI"});
    ring_expect(lane_address(lane, GEAR_STAGE), reference.stage_value[lane], {label, " GEAR_STAGE"});
    ring_expect(lane_address(lane, GEAR_READ_SEL), 32'(read_select), {label, " GEAR_READ_SEL"}, 32'hF);
  endtask

  // Per-stream counters, read with the streams and m_axis quiet
  task automatic check_counters(string label);
    for (int s = 0; s < STREAMS; s++) begin
      logic [11:0] base;
      base = 12'(8 * s);
      ring_expect(top_address(BYTES_LO + base), reference.bytes[s][31:0], $sformatf("%s: BYTES_LO[%0d]", label, s));
      ring_expect(top_address(BYTES_HI + base), {16'd0, reference.bytes[s][47:32]}, $sformatf("%s: BYTES_HI[%0d]", label, s));
      ring_expect(top_address(CHUNKS + base), reference.chunks[s], $sformatf("%s: CHUNKS[%0d]", label, s));
      ring_expect(top_address(FORCED + base), reference.forced[s], $sformatf("%s: FORCED[%0d]", label, s));
      ring_expect(top_address(FILES + base), reference.files[s], $sformatf("%s: FILES[%0d]", label, s));
    end
    $display("gates: %s: counters match, bytes %0d %0d %0d %0d, chunks %0d %0d %0d %0d, forced %0d %0d %0d %0d, files %0d %0d %0d %0d",
             label, reference.bytes[0], reference.bytes[1], reference.bytes[2], reference.bytes[3],
             reference.chunks[0], reference.chunks[1], reference.chunks[2], reference.chunks[3],
             reference.forced[0], reference.forced[1], reference.forced[2], reference.forced[3],
             reference.files[0], reference.files[1], reference.files[2], reference.files[3]);
  endtask

  task automatic clear_counters(string label);
    for (int s = 0; s < STREAMS; s++) begin
      ring_write(top_address(BYTES_LO + 12'(8 * s)), 32'hFFFF_FFFF, {label, " counter clear"});
      reference.clear_counters(s);
    end
  endtask

  // PROTOCOL_ERROR clear and an empty FIFO in every lane
  task automatic check_status(string label);
    for (int lane = 0; lane < STREAMS; lane++)
      ring_expect(lane_address(lane, STATUS), 32'd0, $sformatf("%s: lane %0d STATUS", label, lane));
  endtask

  task automatic read_levels(string label, int low, int high, bit [STREAMS-1:0] lanes = '1);
    logic [31:0] status;
    int level;
    for (int lane = 0; lane < STREAMS; lane++) begin
      if (!lanes[lane])
        continue;
      ring_read(lane_address(lane, STATUS), {label, " STATUS"}, status);
      level = int'(status[23:16]);
      $display("gates: %s: lane %0d FIFO level %0d, %0d descriptors waiting", label, lane, level, reference.expected[lane].size());
      if ($isunknown(status) || level < low || level > high)
        fail($sformatf("%s: lane %0d FIFO level %0d, expected %0d to %0d", label, lane, level, low, high));
    end
  endtask

  function automatic void start_streams(bit [STREAMS-1:0] streams);
    for (int s = 0; s < STREAMS; s++)
      traffic.enabled[s] = streams[s];
  endfunction

  function automatic bit streams_busy();
    for (int s = 0; s < STREAMS; s++)
      if (s_tvalid[s] || traffic.pending(s) || reference.expected[s].size() > 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // Finish every file, then wait for every descriptor
  task automatic drain(string label, int limit);
    int waited;
    traffic.finish_files = 1'b1;
    sink_stall = 1'b0;
    waited = 0;
    while (streams_busy() && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (waited >= limit)
      for (int s = 0; s < STREAMS; s++)
        fail($sformatf("%s: stream %0d not drained after %0d cycles, %0d descriptors missing",
                       label, s, limit, reference.expected[s].size()));
    clk_cycles(40);
    start_streams('0);
    traffic.finish_files = 1'b0;
    ready_percent = 100;
    $display("gates: %s: drained in %0d cycles, %0d descriptors so far", label, waited, descriptors_seen);
  endtask

  // Wait until no beat has been taken for 200 cycles
  task automatic wait_streams_stopped(string label, int limit);
    int waited;
    clk_cycles(300);
    waited = 300;
    while (edge_count - last_accept_edge < 200 && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (waited >= limit)
      fail($sformatf("%s: the streams still ran after %0d cycles with m_axis stalled", label, limit));
  endtask

  // Every FIFO filled under backpressure, then drained against the reference
  task automatic run_fill();
    logic [63:0] ones;
    int lead;
    $display("gates: fill: every lane's FIFO filled with m_axis_tready low, then drained");
    power_up(1'b0);
    load_alphabet(16);
    ones = reference.width_mask;

    // One descriptor every 16 beats, so that each lane stops at the same level
    $display("gates: fill: one descriptor every 16 beats");
    program_lane(ALL_LANES, 131071, 131071, 131071, ones, ones);
    traffic.defaults();
    traffic.size_choices = '{128};
    sink_stall = 1'b1;
    start_streams('1);
    wait_streams_stopped("slow fill", 6000);
    read_levels("slow fill", STOP_LEVEL, STOP_LEVEL);
    for (int s = 0; s < STREAMS; s++)
      if (refused_beats[s] == 0)
        fail($sformatf("slow fill: s%0d_axis_tready never fell", s));
    ready_percent = 50;
    drain("slow fill", 6000);
    check_counters("slow fill");

    // Cut and tail in one beat, and cuts in consecutive beats, with a lead of short files that
    // moves the point where in_tready falls
    program_lane(ALL_LANES, 64, 64, 65, ones, ones);
    for (int round = 0; round < 4; round++) begin
      $display("gates: fill: cut-and-tail beats, round %0d", round);
      sink_stall = 1'b1;
      for (int s = 0; s < STREAMS; s++) begin
        lead = (3 * round + 2 * s) % 9;
        for (int file = 0; file < lead; file++)
          traffic.queue_file(s, 1);
        for (int unit = 0; unit < 22; unit++) begin
          traffic.queue_file(s, 72);
          traffic.queue_file(s, 32);
          traffic.queue_file(s, 80);
          traffic.queue_file(s, 32);
        end
      end
      wait_streams_stopped($sformatf("fast fill, round %0d", round), 4000);
      read_levels($sformatf("fast fill, round %0d", round), STOP_LEVEL, FIFO_DEPTH + 1);
      ready_percent = 20 + 25 * round;
      drain($sformatf("fast fill, round %0d", round), 8000);
    end
    check_counters("fast fill");
    check_status("fast fill");

    // Random files under bursts of backpressure
    $display("gates: fill: random files, m_axis stalled in bursts");
    program_lane(ALL_LANES, 64, 96, 160, random_mask(3), random_mask(1));
    traffic.defaults();
    traffic.size_low = 65;
    traffic.size_high = 400;
    traffic.short_percent = 30;
    traffic.short_high = 16;
    start_streams('1);
    for (int burst = 0; burst < 8; burst++) begin
      sink_stall = 1'b1;
      clk_cycles(program_random.range(100, 900));
      sink_stall = 1'b0;
      ready_percent = program_random.range(10, 100);
      clk_cycles(program_random.range(50, 400));
    end
    drain("random files", 20000);
    check_counters("random files");

    // A clear with the counters far from zero, then a count from zero
    clear_counters("fill");
    check_counters("after the clear");
    start_streams('1);
    clk_cycles(1500);
    drain("after the clear", 10000);
    check_counters("counted from the clear");
    check_status("fill");

    $display("gates: fill: %0d descriptors, %0d of them tails behind a cut in the same beat", descriptors_seen, tail_pairs);
    for (int s = 0; s < STREAMS; s++)
      if (stream_descriptors[s] < 300)
        fail($sformatf("fill: stream %0d gave only %0d descriptors", s, stream_descriptors[s]));
    if (tail_pairs < 100)
      fail($sformatf("fill: only %0d cut-and-tail beats", tail_pairs));
  endtask

  // March C- on all 36 macros, result read through the ring
  task automatic march(string label, logic [35:0] expected_fail, int expected_cycles, output int cycles);
    logic [31:0] status;
    logic [31:0] fail_low;
    logic [31:0] fail_high;
    logic [31:0] count;
    logic [35:0] fail_bits;
    int polls;
    string lanes;

    ring_write(top_address(BIST_CTRL), 32'd1, {label, ": BIST start"});
    ring_expect(top_address(BIST_STATUS), 32'd2, {label, ": BIST_STATUS while BIST runs"});
    ring_expect(top_address(BIST_FAIL_LO), 32'd0, {label, ": BIST_FAIL_LO while BIST runs"});
    polls = 0;
    do begin
      ring_read(top_address(BIST_STATUS), {label, ": BIST_STATUS"}, status);
      polls = polls + 1;
    end while (status[0] !== 1'b1 && polls < 300);
    if (status[0] !== 1'b1)
      fail($sformatf("%s: BIST not done after %0d polls, BIST_STATUS %h", label, polls, status));

    ring_read(top_address(BIST_FAIL_LO), {label, ": BIST_FAIL_LO"}, fail_low);
    ring_read(top_address(BIST_FAIL_HI), {label, ": BIST_FAIL_HI"}, fail_high);
    ring_read(top_address(BIST_CYCLES), {label, ": BIST_CYCLES"}, count);
    fail_bits = {fail_high[3:0], fail_low};
    cycles = int'(count[15:0]);

    // Each lane's nine results, gear macros 1 to 8 then the FIFO
    for (int lane = 0; lane < STREAMS; lane++) begin
      lanes = $sformatf("gates: %s: lane %0d", label, lane);
      for (int m = 0; m < 9; m++)
        lanes = {lanes, $sformatf(" %s %s", m < 8 ? $sformatf("gear%0d", m + 1) : "fifo",
                                   fail_bits[9 * lane + m] === 1'b1 ? "FAIL" : fail_bits[9 * lane + m] === 1'b0 ? "pass" : "x")};
      $display("%s", lanes);
    end
    $display("gates: %s: BIST_STATUS %h, BIST_FAIL %h_%h, BIST_CYCLES %0d", label, status, fail_high, fail_low, cycles);
    if (fail_bits !== expected_fail || fail_high[31:4] !== '0)
      fail($sformatf("%s: BIST fail bits %h, expected %h", label, fail_bits, expected_fail));
    if (status !== {29'd0, expected_fail != 0, 2'b01})
      fail($sformatf("%s: BIST_STATUS %h at the end", label, status));
    if ($isunknown(count) || cycles < MARCH_CYCLES || cycles > BIST_CYCLE_LIMIT)
      fail($sformatf("%s: BIST_CYCLES %0d, expected %0d to %0d", label, cycles, MARCH_CYCLES, BIST_CYCLE_LIMIT));
    if (expected_cycles != 0 && cycles != expected_cycles)
      fail($sformatf("%s: BIST_CYCLES %0d, %0d in the first run", label, cycles, expected_cycles));
  endtask

  task automatic run_bist();
    string fault;
    int fault_bit;
    int lane;
    int macro;
    int cycles;
    int again;
    logic [35:0] expected_fail;
    bit [STREAMS-1:0] good_lanes;

    expected_fail = '0;
    if ($value$plusargs("mem_fault=%s", fault) && fault != "") begin
      if (!$value$plusargs("mem_fault_bit=%d", fault_bit))
        fault_bit = 0;
      if ($sscanf(fault, "u_lane%d.u_gear_%d.u_macro", lane, macro) == 2 && lane >= 0 && lane < STREAMS && macro >= 1 && macro <= 8)
        expected_fail[9 * lane + macro - 1] = 1'b1;
      else if ($sscanf(fault, "u_lane%d.u_fifo.u_macro", lane) == 1 && lane >= 0 && lane < STREAMS)
        expected_fail[9 * lane + 8] = 1'b1;
      else
        $fatal(1, "BENCH FAIL: cannot place the fault %s", fault);
      $display("gates: bist: read bit %0d of %s stuck at 1, fail bits %h expected", fault_bit, fault, expected_fail);
    end
    $display("gates: bist: March C- on all 36 macros with every clock gate in place");
    power_up(1'b1);

    // No beat is taken in BIST mode
    traffic.defaults();
    start_streams('1);
    ring_expect(top_address(BIST_STATUS), 32'd0, "BIST_STATUS before the start");
    march("first run", expected_fail, 0, cycles);
    march("second run", expected_fail, cycles, again);
    start_streams('0);
    $display("FIGURE bist_cycles %0d", cycles);

    // Back to functional mode: the gear tables hold zeros, so a few entries are written
    $display("gates: bist: functional traffic through the FIFOs after BIST");
    for (int l = 0; l < STREAMS; l++)
      for (int i = 0; i < ENTRIES; i++) begin
        reference.gear[l][i] = '0;
        reference.gear_known[l][i] = 1'b1;
      end
    power_up(1'b0);
    ring_expect(top_address(BIST_STATUS), 32'd0, "BIST_STATUS in functional mode");
    load_alphabet(8);
    program_lane(ALL_LANES, 64, 80, 120, random_mask(2), random_mask(1));
    for (int l = 0; l < STREAMS; l++)
      good_lanes[l] = expected_fail[9 * l +: 9] == '0;
    traffic.defaults();
    traffic.size_low = 1;
    traffic.size_high = 300;
    sink_stall = 1'b1;
    start_streams(good_lanes);
    clk_cycles(1500);
    read_levels("after BIST", 1, FIFO_DEPTH + 1, good_lanes);
    ready_percent = 40;
    drain("after BIST", 10000);
    check_counters("after BIST");
  endtask

  // Resets in mid-fill, each followed by accesses from the first cycle after the release
  localparam int CORE_ALONE = 0;
  localparam int RING_ALONE = 1;
  localparam int BOTH_CORE_FIRST = 2;
  localparam int BOTH_RING_FIRST = 3;

  logic [3:0] read_select [STREAMS];

  function automatic string reset_label(int kind);
    case (kind)
      CORE_ALONE: return "rst_n alone";
      RING_ALONE: return "ring_rst_n alone";
      BOTH_CORE_FIRST: return "both resets, rst_n released first";
      default: return "both resets, ring_rst_n released first";
    endcase
  endfunction

  // Values that differ from the reset values in every lane
  task automatic program_everything();
    for (int l = 0; l < STREAMS; l++) begin
      program_lane(l, 64 + 8 * l, 100 + 40 * l, 300 + 100 * l, random_mask(4), random_mask(2));
      ring_write(lane_address(l, GEAR_STAGE), 32'hC1A0_0000 + 32'(l), "GEAR_STAGE");
      reference.stage_value[l] = 32'hC1A0_0000 + 32'(l);
      read_select[l] = 4'(9 + l);
      ring_write(lane_address(l, GEAR_READ_SEL), 32'(read_select[l]), "GEAR_READ_SEL");
    end
  endtask

  // The first access of the round: 0 a size write, 1 a mask write, 2 a counter read
  function automatic void offer_first(int first, int lane, logic [31:0] size_value, logic [31:0] mask_value);
    case (first)
      0: ring_offer(1'b1, lane_address(lane, MIN_SIZE), size_value);
      1: ring_offer(1'b1, lane_address(lane, MASK_STRICT_LO), mask_value);
      default: ring_offer(1'b0, top_address(CHUNKS + 12'(8 * lane)), 32'd0);
    endcase
  endfunction

  task automatic reset_round(int kind, int first, int lane);
    string label;
    realtime asserted;
    logic [31:0] size_value;
    logic [31:0] mask_value;
    logic [31:0] rdata;
    logic [31:0] counted [STREAMS];
    logic [47:0] bytes_low [STREAMS];
    bit core;
    bit ring;
    bit offered;
    int waited;

    core = kind != RING_ALONE;
    ring = kind != CORE_ALONE;
    label = $sformatf("%s, lane %0d", reset_label(kind), lane);
    size_value = 32'(64 + 4 * program_random.range(0, 40));
    mask_value = 32'(program_random.next()) | 32'h0000_0100;
    $display("gates: resets: %s, first access %s", label, first == 0 ? "a size write" : first == 1 ? "a mask write" : "a counter read");

    // Traffic on every other stream into stalled queues
    drain({label, ", before"}, 20000);
    program_everything();
    traffic.defaults();
    traffic.size_low = 1;
    traffic.size_high = 400;
    start_streams(4'hF & ~(4'd1 << lane));
    sink_stall = 1'b1;
    clk_cycles(program_random.range(300, 700));
    read_levels({label, ", mid-fill"}, 0, FIFO_DEPTH + 1);
    for (int s = 0; s < STREAMS; s++)
      counted[s] = reference.chunks[s];

    // Assert, offering the ring request under ring_rst_n so that it is there from the first cycle
    @(negedge ring_clk);
    if (ring)
      ring_rst_n = 1'b0;
    if (core) begin
      @(negedge clk);
      rst_n = 1'b0;
    end
    asserted = $realtime;
    offered = 1'b0;
    if (ring) begin
      ring_cycles(4);
      @(negedge ring_clk);
      offer_first(first, lane, size_value, mask_value);
      offered = 1'b1;
    end
    case (kind)
      CORE_ALONE: begin
        #(asserted + core_reset_length() - $realtime);
        @(negedge clk);
        rst_n = 1'b1;
        core_release_time = $realtime;
      end
      RING_ALONE: begin
        #(asserted + ring_reset_length() - $realtime);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      BOTH_CORE_FIRST: begin
        #(asserted + core_reset_length() + ring_reset_length() - $realtime);
        @(negedge clk);
        rst_n = 1'b1;
        core_release_time = $realtime;
        ring_cycles(program_random.range(1, 6));
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      default: begin
        #(asserted + core_reset_length() + ring_reset_length() - $realtime);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        clk_cycles(program_random.range(1, 40));
        @(negedge clk);
        rst_n = 1'b1;
        core_release_time = $realtime;
      end
    endcase
    // Wait for the reference to drop what the core reset discards
    if (core) begin
      wait (release_edges > 0);
      for (int l = 0; l < STREAMS; l++)
        read_select[l] = 4'd0;
    end
    if (!offered) begin
      @(negedge ring_clk);
      offer_first(first, lane, size_value, mask_value);
      offered = 1'b1;
    end
    for (int s = 0; s < STREAMS; s++)
      bytes_low[s] = reference.bytes[s];

    // The first access, then the two others, then every register of every lane
    for (int step = 0; step < 3; step++) begin
      int access;
      access = (first + step) % 3;
      case (access)
        0: begin
          ring_settle(1'b1, lane_address(lane, MIN_SIZE), size_value, {label, " MIN_SIZE"}, step == 0, rdata);
          reference.min_size[lane] = int'(size_value);
        end
        1: begin
          ring_settle(1'b1, lane_address(lane, MASK_STRICT_LO), mask_value, {label, " MASK_STRICT_LO"}, step == 0, rdata);
          reference.strict[lane][31:0] = mask_value;
        end
        default: begin
          ring_settle(1'b0, top_address(CHUNKS + 12'(8 * lane)), 32'd0, {label, " CHUNKS"}, step == 0, rdata);
          if (rdata !== (core ? 32'd0 : counted[lane]))
            fail($sformatf("%s: CHUNKS[%0d] reads %h, expected %h", label, lane, rdata, core ? 32'd0 : counted[lane]));
        end
      endcase
    end
    // Beats offered from the first cycle after rst_n, each taken within READY_AFTER_RESET edges
    if (core) begin
      string taken;
      int offered_streams;
      taken = "";
      offered_streams = 0;
      for (int s = 0; s < STREAMS; s++)
        if (release_taken[s] >= 0) begin
          offered_streams = offered_streams + 1;
          taken = {taken, $sformatf(" stream %0d at edge %0d", s, release_taken[s])};
        end
      $display("gates: %s: beats from the first cycle taken:%s", label, taken);
      if (offered_streams == 0)
        fail($sformatf("%s: no stream offered a beat in the first cycle after rst_n", label));
    end
    ring_expect(lane_address(lane, MIN_SIZE), size_value, {label, " MIN_SIZE after the write"});
    ring_expect(lane_address(lane, MASK_STRICT_LO), mask_value, {label, " MASK_STRICT_LO after the write"});
    for (int l = 0; l < STREAMS; l++)
      check_lane(l, read_select[l], $sformatf("%s: lane %0d", label, l));

    // Counters with m_axis still stalled: descriptors as before, bytes inside the window
    for (int s = 0; s < STREAMS; s++) begin
      ring_read(top_address(BYTES_LO + 12'(8 * s)), {label, " BYTES_LO"}, rdata);
      if (rdata < bytes_low[s][31:0] || rdata > reference.bytes[s][31:0] || $isunknown(rdata))
        fail($sformatf("%s: BYTES_LO[%0d] reads %0d, expected %0d to %0d", label, s, rdata, bytes_low[s][31:0], reference.bytes[s][31:0]));
      ring_expect(top_address(BYTES_HI + 12'(8 * s)), 32'd0, $sformatf("%s: BYTES_HI[%0d]", label, s));
      ring_expect(top_address(CHUNKS + 12'(8 * s)), core ? 32'd0 : counted[s], $sformatf("%s: CHUNKS[%0d]", label, s));
      ring_expect(top_address(FORCED + 12'(8 * s)), reference.forced[s], $sformatf("%s: FORCED[%0d]", label, s));
      ring_expect(top_address(FILES + 12'(8 * s)), reference.files[s], $sformatf("%s: FILES[%0d]", label, s));
    end

    // The lane's own stream joins, then everything drains under the written values
    start_streams('1);
    ready_percent = 60;
    sink_stall = 1'b0;
    clk_cycles(800);
    drain({label, ", after"}, 20000);
    check_counters(label);
    for (int l = 0; l < STREAMS; l++)
      ring_expect(lane_address(l, STATUS), 32'd0, $sformatf("%s: lane %0d STATUS", label, l), 32'hFF_0001);
  endtask

  task automatic run_resets();
    $display("gates: resets: rst_n, ring_rst_n and both in mid-fill, accesses from the first cycle after");
    power_up(1'b0);
    load_alphabet(12);
    for (int l = 0; l < STREAMS; l++)
      read_select[l] = 4'd0;
    for (int round = 0; round < 12; round++)
      reset_round(round % 4, round % 3, (round + round / 4) % STREAMS);
  endtask

  // Main sequence
  initial begin : main
    real period_ns;
    real ring_ns;
    realtime clk_high;
    realtime clk_low;
    realtime ring_half;
    int watchdog_us;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    if (!$value$plusargs("ring_period_ns=%f", ring_ns))
      ring_ns = 10.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "fill";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    clk_period_ps = int'(period_ns * 1000.0);
    ring_period_ps = int'(ring_ns * 1000.0);
    program_random = new(seed, 10);
    sink_random = new(seed, 11);
    traffic = new(seed);
    reference = new();
    for (int s = 0; s < STREAMS; s++) begin
      s_tdata[s] = '0;
      s_tkeep[s] = '0;
      release_waiting[s] = 1'b0;
      release_taken[s] = -1;
      stream_descriptors[s] = 0;
      refused_beats[s] = 0;
      previous_desc_edge[s] = -1;
    end
    $display("gates: test %s, clk %0d ps, ring_clk %0d ps, seed %0d", test_name, clk_period_ps, ring_period_ps, seed);

    clk_high = (clk_period_ps / 2) / 1000.0;
    clk_low = (clk_period_ps - clk_period_ps / 2) / 1000.0;
    ring_half = (ring_period_ps / 2) / 1000.0;
    fork
      forever begin
        #clk_low clk = 1'b1;
        #clk_high clk = 1'b0;
      end
      begin
        #0.317;
        forever begin
          ring_clk = 1'b1;
          #ring_half ring_clk = 1'b0;
          #(ring_period_ps / 1000.0 - ring_half);
        end
      end
    join_none

    // Stop a run that hangs
    case (test_name)
      "resets": watchdog_us = 2000;
      default: watchdog_us = 800;
    endcase
    fork
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL: watchdog after %0d us in test %s", watchdog_us, test_name);
        $fatal(1, "BENCH FAIL: watchdog");
      end
    join_none

    case (test_name)
      "fill": run_fill();
      "bist": run_bist();
      "resets": run_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("gates: %0d beats, %0d descriptors, %0d ring accesses, %0.1f us", beats_accepted, descriptors_seen, ring_accesses, $realtime / 1000.0);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    end
  end

endmodule
