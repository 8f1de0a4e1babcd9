// Newtown-CHK top-level testbench

`timescale 1ns/1ps

module chk_tb;

  import chk_tb_pkg::*;

  localparam int CASE_BEATS = 1 << 17;
  localparam int CASE_DESCRIPTORS = 1 << 16;
  localparam int UNCONTENDED_LATENCY = 8;
  localparam int LATENCY_BOUND = 16;
  localparam int FIFO_DEPTH = 128;
  // A lane's places for descriptors are its FIFO, hold register and output register.
  // in_tready falls when fewer than READY_PLACES of them are free.
  localparam int QUEUE_PLACES = FIFO_DEPTH + 2;
  localparam int READY_PLACES = 8;
  localparam int BIST_CYCLE_LIMIT = 4000;
  localparam int WORKLOAD_BEATS = 16384;
  // Runs that load or read back whole gear tables clock the ring at 1 ns to save time.
  // The ring is asynchronous to clk, so the ratio is legal. The bist, resets and identity runs use 10 ns.
  localparam int FAST_RING_PS = 1000;
  localparam int SLOW_RING_PS = 10000;

  // Register map
  localparam int ALL_LANES = -1;
  localparam logic [11:0] INFO = 12'h000;
  localparam logic [11:0] BIST_CTRL = 12'h001;
  localparam logic [11:0] BIST_STATUS = 12'h002;
  localparam logic [11:0] BIST_FAIL_LO = 12'h003;
  localparam logic [11:0] BIST_FAIL_HI = 12'h004;
  localparam logic [11:0] BIST_CYCLES = 12'h005;
  localparam logic [11:0] ID = 12'h006;
  localparam logic [11:0] TOP_UNMAPPED = 12'h007;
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
  // Identity: the block code is the bench's, the revision comes from the run's configuration
  localparam logic [23:0] ID_BLOCK = 24'h43_484B;
`ifdef CHK_EXPECTED_REVISION
  localparam bit EXPECTED_REVISION_GIVEN = 1'b1;
  localparam logic [7:0] EXPECTED_REVISION = 8'(`CHK_EXPECTED_REVISION);
`else
  localparam bit EXPECTED_REVISION_GIVEN = 1'b0;
  localparam logic [7:0] EXPECTED_REVISION = 8'h00;
`endif
  localparam logic [31:0] ID_VALUE = {ID_BLOCK, EXPECTED_REVISION};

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

  // Bench lane for the ring frame checks
  // The frames between stations never reach the top's ports, and the bench must not look
  // inside dut. A second lane is therefore driven on its ring ports by the bench alone.
  logic frame_in_valid = 1'b0;
  logic [15:0] frame_in_data = '0;
  wire frame_out_valid;
  wire [15:0] frame_out_data;
  wire frame_lane_tready;
  wire [63:0] frame_lane_desc_tdata;
  wire frame_lane_desc_tvalid;
  wire frame_lane_bist_done;
  wire [8:0] frame_lane_bist_fail;
  wire [9:0] frame_lane_scan_out;

  chk_lane frame_lane (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .in_tdata(64'd0),
    .in_tkeep(8'd0),
    .in_tlast(1'b0),
    .in_tvalid(1'b0),
    .in_tready(frame_lane_tready),
    .desc_tdata(frame_lane_desc_tdata),
    .desc_tvalid(frame_lane_desc_tvalid),
    .desc_tready(1'b1),
    .ring_in_valid(frame_in_valid),
    .ring_in_data(frame_in_data),
    .ring_out_valid(frame_out_valid),
    .ring_out_data(frame_out_data),
    .bist_start(1'b0),
    .bist_done(frame_lane_bist_done),
    .bist_fail(frame_lane_bist_fail),
    .test_mode(1'b0),
    .mbist_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(10'd0),
    .scan_out(frame_lane_scan_out)
  );

  // Run state
  string test_name = "";
  int seed = 1;
  int error_count = 0;
  string first_error = "";
  int clk_period_ps = 889;
  int ring_period_ps = FAST_RING_PS;
  real ring_period_ns;
  bit  ring_period_given;
  realtime clk_high = 0.444;
  realtime clk_low = 0.445;
  realtime ring_high = 1.25;
  realtime ring_low = 1.25;
  random_source program_random;
  random_source sink_random;
  random_source mask_random;
  random_source idle_random;
  traffic_source traffic;
  chunk_reference reference;

  // Failures
  function automatic void fail(string message);
    error_count = error_count + 1;
    if (error_count == 1)
      first_error = message;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count >= 10)
      $fatal(1, "BENCH FAIL: stopped after %0d errors, first: %s", error_count, first_error);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    end
  endtask

  // Core-side monitors
  int edge_count = 0;
  int reset_edges = 0;
  int release_edges = 0;
  bit in_power_up = 1'b1;
  bit outputs_known = 1'b0;
  bit strict_ready = 1'b0;
  // test_mode bypasses the two-flop reset synchronisers, so every reset acts two cycles sooner
  int sync_edges = 2;
  bit release_check = 1'b0;
  int last_tlast_edge [STREAMS];
  int refused_edges [STREAMS];
  bit release_waiting [STREAMS];
  bit beat_avoids [STREAMS];
  longint beats_accepted = 0;
  int first_beat_edge = -1;
  int last_beat_edge = -1;
  realtime first_beat_time = 0.0;
  realtime last_beat_time = 0.0;
  int max_latency = -1;
  int exact_latency = 0;
  bit latency_bound_on = 1'b0;
  bit latency_figure_on = 1'b0;
  int figure_latency = -1;
  int stream_beats [STREAMS];
  int ready_percent = 100;
  bit sink_stall = 1'b0;
  bit previous_valid = 1'b0;
  bit previous_transfer = 1'b0;
  logic [63:0] previous_data = '0;
  int shown_edge = 0;
  int descriptors_seen = 0;
  bit compare_case = 1'b0;
  bit idle_data_on = 1'b0;
  logic [63:0] case_expect_q [STREAMS][$];
  bit trace = 1'b0;

  function automatic void flush_core();
    for (int stream = 0; stream < STREAMS; stream++) begin
      reference.reset_lane(stream);
      last_tlast_edge[stream] = -100;
    end
    previous_valid = 1'b0;
    previous_transfer = 1'b0;
  endfunction

  function automatic void take_beat(int stream);
    if (s_tlast[stream]) begin
      if (edge_count - last_tlast_edge[stream] < 4)
        fail($sformatf("stream %0d: a tlast beat was accepted %0d cycles after the previous one", stream, edge_count - last_tlast_edge[stream]));
      last_tlast_edge[stream] = edge_count;
    end
    if (trace)
      $display("edge %0d stream %0d beat data %h keep %h last %0d", edge_count, stream, s_tdata[stream], s_tkeep[stream], s_tlast[stream]);
    if (!switch_take_beat(stream))
      reference.predict(stream, s_tdata[stream], s_tkeep[stream], s_tlast[stream], edge_count);
    beats_accepted = beats_accepted + 1;
    stream_beats[stream] = stream_beats[stream] + 1;
    if (first_beat_edge < 0) begin
      first_beat_edge = edge_count;
      first_beat_time = $realtime;
    end
    last_beat_edge = edge_count;
    last_beat_time = $realtime;
  endfunction

  function automatic void take_descriptor(logic [63:0] value);
    int stream;
    int latency;
    expected_t entry;
    logic [63:0] from_case;

    stream = int'(value[1:0]);
    descriptors_seen = descriptors_seen + 1;
    if (trace)
      $display("edge %0d descriptor %s", edge_count, describe(value));
    if ($isunknown(value)) begin
      fail($sformatf("m_axis_tdata has unknown bits: %h", value));
      return;
    end
    switch_take_descriptor(value);
    if (reference.expected[stream].size() == 0) begin
      fail($sformatf("unexpected descriptor %s", describe(value)));
      return;
    end
    entry = reference.expected[stream].pop_front();
    if (entry.descriptor !== value)
      fail($sformatf("stream %0d: expected %s, got %s", stream, describe(entry.descriptor), describe(value)));

    latency = shown_edge - entry.accepted_edge;
    if (latency < UNCONTENDED_LATENCY)
      fail($sformatf("stream %0d: descriptor %s after %0d cycles, under the pipeline's %0d", stream, describe(value), latency, UNCONTENDED_LATENCY));
    if (latency_bound_on) begin
      if (latency > max_latency)
        max_latency = latency;
      if (latency > LATENCY_BOUND)
        fail($sformatf("stream %0d: cut latency %0d cycles for %s", stream, latency, describe(value)));
    end
    if (latency_figure_on && latency > figure_latency)
      figure_latency = latency;
    if (exact_latency > 0 && latency != exact_latency)
      fail($sformatf("stream %0d: uncontended cut latency %0d cycles, expected %0d", stream, latency, exact_latency));

    if (compare_case) begin
      if (case_expect_q[stream].size() == 0) begin
        fail($sformatf("case file lists no more descriptors for %s", describe(value)));
      end else begin
        from_case = case_expect_q[stream].pop_front();
        if (from_case !== value)
          fail($sformatf("case file expects %s, got %s", describe(from_case), describe(value)));
      end
    end
    reference.count_descriptor(value);
  endfunction

  function automatic bit sink_ready();
    if (sink_stall)
      return 1'b0;
    if (ready_percent >= 100)
      return 1'b1;
    return sink_random.chance(ready_percent);
  endfunction

  always @(posedge clk) begin : core_side
    beat_t beat;
    bit accepted;
    bit throttled;
    bit transfer;

    edge_count = edge_count + 1;

    // Track the core reset
    if (rst_n === 1'b0) begin
      reset_edges = reset_edges + 1;
      release_edges = 0;
    end else if (reset_edges > 0) begin
      reset_edges = 0;
      release_edges = 1;
    end else if (release_edges > 0 && release_edges < 1000000) begin
      release_edges = release_edges + 1;
    end

    // Ingress streams
    for (int s = 0; s < STREAMS; s++) begin
      accepted = s_tvalid[s] && s_tready[s] === 1'b1;
      throttled = s_tlast[s] && edge_count - last_tlast_edge[s] < 4;
      if (reset_edges >= 2 + sync_edges && s_tready[s] !== 1'b0)
        fail($sformatf("s%0d_axis_tready is %b while rst_n is asserted", s, s_tready[s]));
      if (reset_edges == 0 && outputs_known && $isunknown(s_tready[s]))
        fail($sformatf("s%0d_axis_tready is unknown", s));

      if (release_edges == 1)
        release_waiting[s] = s_tvalid[s] && release_check;
      if (accepted) begin
        release_waiting[s] = 1'b0;
        if (reset_edges >= 2 + sync_edges || in_power_up)
          fail($sformatf("stream %0d: beat accepted during reset", s));
        else if (mbist_mode)
          fail($sformatf("stream %0d: beat accepted with mbist_mode set", s));
        else if (reset_edges == 0)
          take_beat(s);
      end else if (s_tvalid[s] && reset_edges == 0 && !throttled && !mbist_mode) begin
        refused_edges[s] = refused_edges[s] + 1;
        if (strict_ready && release_edges >= 8)
          fail($sformatf("stream %0d: beat refused at edge %0d without backpressure or throttle", s, edge_count));
      end
      if (release_edges == 5 + sync_edges && release_waiting[s] && !mbist_mode) begin
        fail($sformatf("stream %0d: beat offered from the first cycle after rst_n was not accepted within %0d cycles", s, 4 + sync_edges));
        release_waiting[s] = 1'b0;
      end

      // Offer the next beat
      if (!s_tvalid[s] || accepted) begin
        if (accepted)
          traffic.after_beat(s);
        if (traffic.in_gap(s)) begin
          s_tvalid[s] <= 1'b0;
          if (idle_data_on)
            s_tdata[s] <= idle_random.next();
        end else if (traffic.next_beat(s, beat)) begin
          s_tvalid[s] <= 1'b1;
          s_tdata[s] <= beat.data;
          s_tkeep[s] <= beat.keep;
          s_tlast[s] <= beat.last;
          beat_avoids[s] = traffic.avoid_on;
        end else begin
          s_tvalid[s] <= 1'b0;
          if (idle_data_on)
            s_tdata[s] <= idle_random.next();
        end
      end
    end

    // Descriptor output
    transfer = m_tvalid === 1'b1 && m_tready;
    if (reset_edges >= 2 + sync_edges && m_tvalid !== 1'b0)
      fail($sformatf("m_axis_tvalid is %b while rst_n is asserted", m_tvalid));
    if (reset_edges == 0 && outputs_known && $isunknown(m_tvalid))
      fail("m_axis_tvalid is unknown");
    if (m_tvalid === 1'b1 && !(previous_valid && !previous_transfer))
      shown_edge = edge_count - 1;
    if (previous_valid && !previous_transfer && reset_edges == 0 && (m_tvalid !== 1'b1 || m_tdata !== previous_data))
      fail($sformatf("m_axis changed while m_axis_tready was low: %s became %s", describe(previous_data), describe(m_tdata)));
    if (transfer && !in_power_up && reset_edges < 4)
      take_descriptor(m_tdata);
    previous_valid = m_tvalid === 1'b1 && reset_edges == 0;
    previous_transfer = transfer;
    previous_data = m_tdata;
    m_tready <= sink_ready();

    // Drop what the reset discards
    if (reset_edges == 3)
      flush_core();
  end

  // Ring master
  localparam int RING_IDLE = 0;
  localparam int RING_REQUEST = 1;
  localparam int RING_WAIT = 2;
  localparam int EITHER = -1;

  ring_script ring_ops;
  ring_op_t ring_op;
  int ring_edge_count = 0;
  int ring_reset_edges = 0;
  int ring_release_edges = 0;
  bit ring_checks_on = 1'b0;
  int ring_state = RING_IDLE;
  int ring_posted = 0;
  int ring_completions = 0;
  int ring_accepts = 0;
  int ring_result = RING_OK;
  logic [31:0] ring_result_rdata = '0;
  int ring_accept_edge = 0;
  int ring_latency = 0;
  int ring_wait_edges = 0;
  bit ring_offered_at_release = 1'b0;
  bit id_at_release = 1'b0;
  int id_first_reads = 0;

  function automatic string outcome(int result);
    case (result)
      RING_OK: return "ok";
      RING_ERROR: return "error";
      RING_CUT: return "no response";
      default: return "time-out";
    endcase
  endfunction

  // Check the finished access against what was posted
  function automatic void ring_complete(int result, logic [31:0] rdata);
    string access;
    access = $sformatf("%s (%s of %h)", ring_op.label, ring_op.write ? "write" : "read", ring_op.addr);
    if (ring_op.expect_result != EITHER && result != ring_op.expect_result)
      fail($sformatf("%s: %s, expected %s", access, outcome(result), outcome(ring_op.expect_result)));
    else if (result == RING_OK && ring_op.write && rdata !== 32'd0)
      fail($sformatf("%s returned data %h", access, rdata));
    else if (result == RING_OK && ring_op.check_data && (rdata & ring_op.mask) !== (ring_op.expected & ring_op.mask))
      fail($sformatf("%s reads %h, expected %h", access, rdata & ring_op.mask, ring_op.expected & ring_op.mask));
    ring_result = result;
    ring_result_rdata = rdata;
    ring_state = RING_IDLE;
    ring_completions = ring_completions + 1;
    void'(ring_ops.queue.pop_front());
  endfunction

  always @(posedge ring_clk) begin : ring_master
    ring_edge_count = ring_edge_count + 1;

    // Track the ring reset
    if (ring_rst_n === 1'b0) begin
      ring_reset_edges = ring_reset_edges + 1;
      ring_release_edges = 0;
    end else if (ring_reset_edges > 0) begin
      ring_reset_edges = 0;
      ring_release_edges = 1;
    end else if (ring_release_edges > 0 && ring_release_edges < 1000000) begin
      ring_release_edges = ring_release_edges + 1;
    end

    if (ring_reset_edges >= 2 + sync_edges && (ring_req_ready !== 1'b0 || ring_rsp_valid !== 1'b0))
      fail($sformatf("ring_req_ready %b, ring_rsp_valid %b while ring_rst_n is asserted", ring_req_ready, ring_rsp_valid));
    if (ring_checks_on && ring_reset_edges == 0 && ($isunknown(ring_req_ready) || $isunknown(ring_rsp_valid)))
      fail("ring_req_ready or ring_rsp_valid is unknown");
    if (ring_release_edges == 1)
      ring_offered_at_release = ring_state == RING_REQUEST;

    case (ring_state)
      RING_IDLE: begin
        if (ring_checks_on && ring_rsp_valid === 1'b1)
          fail("ring response with no request in flight");
        if (ring_ops.queue.size() > 0) begin
          ring_op = ring_ops.queue[0];
          ring_req_valid <= 1'b1;
          ring_req_write <= ring_op.write;
          ring_req_addr <= ring_op.addr;
          ring_req_wdata <= ring_op.wdata;
          ring_state = RING_REQUEST;
          ring_wait_edges = 0;
        end
      end
      RING_REQUEST: begin
        if (ring_checks_on && ring_rsp_valid === 1'b1)
          fail("ring response before the request was accepted");
        if (ring_req_ready === 1'b1) begin
          ring_req_valid <= 1'b0;
          ring_state = RING_WAIT;
          ring_accept_edge = ring_edge_count;
          ring_accepts = ring_accepts + 1;
          ring_wait_edges = 0;
          ring_offered_at_release = 1'b0;
        end else if (ring_reset_edges == 0) begin
          ring_wait_edges = ring_wait_edges + 1;
          if (ring_wait_edges > 2000) begin
            fail($sformatf("%s: ring request to %h never accepted", ring_op.label, ring_op.addr));
            ring_req_valid <= 1'b0;
            ring_complete(RING_TIMEOUT, '0);
          end
        end
        if (ring_release_edges == 3 + sync_edges && ring_offered_at_release && ring_state == RING_REQUEST) begin
          fail($sformatf("ring request offered from the first cycle after ring_rst_n was not accepted within %0d cycles", 2 + sync_edges));
          ring_offered_at_release = 1'b0;
        end
      end
      default: begin
        if (ring_rsp_valid === 1'b1) begin
          if ($isunknown(ring_rsp_error))
            fail("ring_rsp_error is unknown");
          ring_latency = ring_edge_count - ring_accept_edge;
          ring_complete(ring_rsp_error === 1'b1 ? RING_ERROR : RING_OK, ring_rsp_rdata);
        end else if (ring_reset_edges >= 4) begin
          ring_complete(RING_CUT, '0);
        end else begin
          ring_wait_edges = ring_wait_edges + 1;
          if (ring_wait_edges > 4000) begin
            fail($sformatf("%s: no response to the ring request to %h", ring_op.label, ring_op.addr));
            ring_complete(RING_TIMEOUT, '0);
          end
        end
      end
    endcase
  end

  // Ring access tasks
  function automatic logic [15:0] lane_address(int lane, logic [11:0] offset);
    return {lane < 0 ? 4'hF : 4'(lane + 1), offset};
  endfunction

  function automatic logic [15:0] top_address(logic [11:0] offset);
    return {4'h0, offset};
  endfunction

  function automatic void ring_post(bit write, logic [15:0] addr, logic [31:0] wdata, int expect_result,
                                    bit check_data, logic [31:0] expected, string label, logic [31:0] mask = '1);
    ring_ops.post(write, addr, wdata, expect_result, check_data, expected, mask, label);
    ring_posted = ring_posted + 1;
  endfunction

  // Wait for every posted access
  task automatic ring_wait();
    wait (ring_completions == ring_posted);
  endtask

  function automatic void ring_write(logic [15:0] addr, logic [31:0] wdata, string label = "register write");
    ring_post(1'b1, addr, wdata, RING_OK, 1'b0, '0, label);
  endfunction

  function automatic void ring_expect(logic [15:0] addr, logic [31:0] expected, string label);
    ring_post(1'b0, addr, '0, RING_OK, 1'b1, expected, label);
  endfunction

  function automatic void ring_expect_masked(logic [15:0] addr, logic [31:0] expected, logic [31:0] mask, string label);
    ring_post(1'b0, addr, '0, RING_OK, 1'b1, expected, label, mask);
  endfunction

  function automatic void ring_expect_error(bit write, logic [15:0] addr, string label, logic [31:0] wdata = 32'h5A5A_0001);
    ring_post(write, addr, wdata, RING_ERROR, 1'b0, '0, label);
  endfunction

  task automatic ring_start(bit write, logic [15:0] addr, logic [31:0] wdata);
    ring_wait();
    ring_post(write, addr, wdata, EITHER, 1'b0, '0, "access");
  endtask

  // Queue an ID read that the ring master offers as soon as the ring is out of reset
  function automatic void post_id_read(string label);
    ring_post(1'b0, top_address(ID), '0, RING_OK, 1'b1, ID_VALUE, label);
    id_first_reads = id_first_reads + 1;
  endfunction

  // Start an access behind an ID read, so that the ID read is the first access after a ring reset
  task automatic ring_start_after_id(bit write, logic [15:0] addr, logic [31:0] wdata, string label);
    ring_wait();
    post_id_read(label);
    ring_post(write, addr, wdata, EITHER, 1'b0, '0, "access");
  endtask

  task automatic ring_finish(output int result, output logic [31:0] rdata);
    ring_wait();
    result = ring_result;
    rdata = ring_result_rdata;
  endtask

  task automatic ring_read(logic [15:0] addr, output logic [31:0] rdata);
    ring_wait();
    ring_post(1'b0, addr, '0, RING_OK, 1'b0, '0, "register read");
    ring_wait();
    rdata = ring_result_rdata;
  endtask

  // Ring frame monitor on the bench lane
  logic [15:0] frame_taken [4];
  logic [15:0] frame_held [4];
  logic [15:0] frame_sent [4];
  int frame_in_flits = 0;
  int frame_out_flits = 0;
  bit frame_holding = 1'b0;
  bit frame_reset_before = 1'b0;
  int frames_checked = 0;

  function automatic string frame_text(logic [15:0] frame [4]);
    return $sformatf("%h %h %h %h", frame[0], frame[1], frame[2], frame[3]);
  endfunction

  // Judge a frame sent on against the frame taken, by the rules of the ring frame
  function automatic void check_frame(logic [15:0] taken [4], logic [15:0] sent [4]);
    logic [1:0] kind;
    logic [3:0] hops;
    bit request;
    string pair;
    kind = taken[0][15:14];
    hops = taken[0][11:8];
    request = kind == 2'd1 || kind == 2'd2;
    pair = $sformatf("took %s, sent %s", frame_text(taken), frame_text(sent));
    frames_checked = frames_checked + 1;

    if (sent[0][7:0] !== 8'h00)
      fail($sformatf("bench lane: flit 0 bits 7:0 not zero: %s", pair));
    if (!request) begin
      if ({sent[0], sent[1], sent[2], sent[3]} !== {taken[0], taken[1], taken[2], taken[3]})
        fail($sformatf("bench lane: a frame other than a request changed on its way: %s", pair));
    end else if (taken[0][13]) begin
      if (sent[0][15:13] !== taken[0][15:13] || sent[0][11:8] !== hops)
        fail($sformatf("bench lane: broadcast sent on with another kind or hops: %s", pair));
      if (taken[0][12] && sent[0][12] !== 1'b1)
        fail($sformatf("bench lane: broadcast sent on without the error it came with: %s", pair));
      if (sent[1] !== taken[1] || sent[2] !== taken[2] || sent[3] !== taken[3])
        fail($sformatf("bench lane: broadcast sent on with another address or data: %s", pair));
    end else if (hops == 4'd0) begin
      if (sent[0][15:13] !== 3'b110 || sent[0][11:8] !== hops || sent[1] !== taken[1])
        fail($sformatf("bench lane: response does not carry kind 3, the request's hops and address: %s", pair));
    end else begin
      if (sent[0] !== {taken[0][15:12], hops - 4'd1, taken[0][7:0]} || sent[1] !== taken[1] || sent[2] !== taken[2] || sent[3] !== taken[3])
        fail($sformatf("bench lane: request for a later station not passed on with hops one less: %s", pair));
    end
  endfunction

  // Collect whole frames at both ring ports
  // The lane registers ring_rst_n once more, so an edge just after the release still counts as reset.
  always @(posedge ring_clk) begin : frame_monitor
    if (ring_rst_n !== 1'b1 || !frame_reset_before) begin
      frame_in_flits = 0;
      frame_out_flits = 0;
      frame_holding = 1'b0;
    end else begin
      if (frame_in_valid === 1'b1) begin
        frame_taken[frame_in_flits] = frame_in_data;
        frame_in_flits = frame_in_flits + 1;
        if (frame_in_flits == 4) begin
          if (frame_holding)
            fail($sformatf("bench lane: frame %s arrived before the lane answered %s", frame_text(frame_taken), frame_text(frame_held)));
          frame_held = frame_taken;
          frame_holding = 1'b1;
          frame_in_flits = 0;
        end
      end else if (frame_in_flits != 0) begin
        fail($sformatf("bench lane: incoming frame cut after %0d flits", frame_in_flits));
        frame_in_flits = 0;
      end

      if ($isunknown(frame_out_valid)) begin
        fail("bench lane: ring_out_valid is unknown");
      end else if (frame_out_valid) begin
        frame_sent[frame_out_flits] = frame_out_data;
        frame_out_flits = frame_out_flits + 1;
        if (frame_out_flits == 4) begin
          if (!frame_holding)
            fail($sformatf("bench lane: sent frame %s without taking one", frame_text(frame_sent)));
          else
            check_frame(frame_held, frame_sent);
          frame_holding = 1'b0;
          frame_out_flits = 0;
        end
      end else if (frame_out_flits != 0) begin
        fail($sformatf("bench lane: outgoing frame cut after %0d flits", frame_out_flits));
        frame_out_flits = 0;
      end
    end
    frame_reset_before = ring_rst_n === 1'b1;
  end

  // Send one frame into the bench lane and wait for the frame it sends on
  task automatic send_frame(logic [1:0] kind, bit broadcast, bit error, logic [3:0] hops, logic [15:0] addr, logic [31:0] data);
    logic [15:0] flits [4];
    int waited;
    flits = '{{kind, broadcast, error, hops, 8'h00}, addr, data[15:0], data[31:16]};
    for (int flit = 0; flit < 4; flit++) begin
      @(negedge ring_clk);
      frame_in_valid = 1'b1;
      frame_in_data = flits[flit];
    end
    @(negedge ring_clk);
    frame_in_valid = 1'b0;
    frame_in_data = '0;
    waited = 0;
    while ((frame_holding || frame_in_flits != 0) && waited < 400) begin
      @(negedge ring_clk);
      waited = waited + 1;
    end
    if (waited >= 400)
      fail($sformatf("bench lane: no frame sent on within 400 ring_clk cycles of %s", frame_text(flits)));
  endtask

  // Every kind of frame a lane meets, served and passed on
  task automatic check_ring_frames();
    int start;
    start = frames_checked;
    $display("bench: ring: frames through the bench lane");
    send_frame(2'd1, 1'b0, 1'b0, 4'd3, 16'h3010, 32'h0000_0000);
    send_frame(2'd2, 1'b0, 1'b0, 4'd1, 16'h1004, 32'hA5C3_0F96);
    send_frame(2'd3, 1'b0, 1'b1, 4'd0, 16'h2008, 32'h1234_5678);
    send_frame(2'd1, 1'b0, 1'b0, 4'd0, {4'h1, INFO}, 32'h0000_0000);
    send_frame(2'd2, 1'b0, 1'b0, 4'd0, {4'h1, 12'h0FF}, 32'hDEAD_BEEF);
    for (int hops = 15; hops >= 8; hops--) begin
      send_frame(2'd2, 1'b1, 1'b0, 4'(hops), {4'hF, 12'h0FF}, 32'h0F0F_0000 | 32'(hops));
      send_frame(2'd2, 1'b1, 1'b1, 4'(hops), {4'hF, 12'h0FF}, 32'h00FF_0000 | 32'(hops));
    end
    $display("bench: ring: %0d frames sent on by the bench lane, each checked against the frame it took", frames_checked - start);
    if (frames_checked - start != 21)
      fail($sformatf("bench lane: %0d frames checked, expected 21", frames_checked - start));
  endtask

  // Clock and reset waits
  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  function automatic realtime core_reset_length();
    realtime by_clk = 64.0 * clk_period_ps / 1000.0;
    realtime by_ring = 4.0 * ring_period_ps / 1000.0;
    return by_clk > by_ring ? by_clk : by_ring;
  endfunction

  function automatic realtime ring_reset_length();
    realtime by_ring = 8.0 * ring_period_ps / 1000.0;
    realtime by_clk = 16.0 * clk_period_ps / 1000.0;
    return by_clk > by_ring ? by_clk : by_ring;
  endfunction

  task automatic wait_core_idle(string label, int limit);
    int waited;
    waited = 0;
    forever begin
      bit busy;
      busy = 1'b0;
      for (int s = 0; s < STREAMS; s++)
        if (s_tvalid[s] || traffic.queue[s].size() > 0 || reference.expected[s].size() > 0 || (traffic.enabled[s] && traffic.file_left[s] >= 0))
          busy = 1'b1;
      if (!busy)
        break;
      if (waited >= limit) begin
        for (int s = 0; s < STREAMS; s++)
          fail($sformatf("%s: stream %0d not drained after %0d cycles: %0d beats queued, %0d descriptors missing",
                         label, s, limit, traffic.queue[s].size() + (s_tvalid[s] ? 1 : 0), reference.expected[s].size()));
        break;
      end
      @(posedge clk);
      waited = waited + 1;
    end
  endtask

  // Finish every file, then wait for every descriptor
  task automatic drain(string label, int limit = 20000);
    traffic.finish_files = 1'b1;
    wait_core_idle(label, limit);
    clk_cycles(40);
    for (int s = 0; s < STREAMS; s++)
      traffic.enabled[s] = 1'b0;
    traffic.finish_files = 1'b0;
  endtask

  task automatic power_up(bit bist);
    in_power_up = 1'b1;
    outputs_known = 1'b0;
    ring_checks_on = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_mode = bist;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clk_cycles(70);
    ring_cycles(10);
    if (id_at_release)
      post_id_read("ID after power-up");
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    clk_cycles(8);
    ring_cycles(6);
    in_power_up = 1'b0;
    outputs_known = 1'b1;
    ring_checks_on = 1'b1;
    release_check = 1'b1;
    read_info();
  endtask

  task automatic read_info();
    logic [31:0] info;
    int width;
    ring_read(top_address(INFO), info);
    width = int'(info[7:0]);
    if (width < 48 || width > 64) begin
      fail($sformatf("INFO gives HASH_WIDTH %0d", width));
      width = 64;
    end
    if (info[15:8] != 8'd4)
      fail($sformatf("INFO gives %0d lanes", info[15:8]));
    reference.set_width(width);
    $display("bench: INFO %h, HASH_WIDTH %0d", info, width);
  endtask

  // Lane configuration
  task automatic program_sizes(int lane, int min_size, int normal_size, int max_size, logic [63:0] strict, logic [63:0] loose);
    ring_write(lane_address(lane, MIN_SIZE), 32'(min_size));
    ring_write(lane_address(lane, NORMAL_SIZE), 32'(normal_size));
    ring_write(lane_address(lane, MAX_SIZE), 32'(max_size));
    ring_write(lane_address(lane, MASK_STRICT_LO), strict[31:0]);
    ring_write(lane_address(lane, MASK_STRICT_HI), strict[63:32]);
    ring_write(lane_address(lane, MASK_LOOSE_LO), loose[31:0]);
    ring_write(lane_address(lane, MASK_LOOSE_HI), loose[63:32]);
    ring_wait();
    for (int l = 0; l < STREAMS; l++)
      if (lane < 0 || lane == l)
        reference.set_sizes(l, min_size, normal_size, max_size, strict, loose);
  endtask

  // Mask with the given number of set bits, spread over bits 0 to 47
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

  // Add one bit at or above 48, within HASH_WIDTH, to half of the masks
  // The bit comes from its own generator, so that every other draw of a seed stays as it was.
  function automatic logic [63:0] add_high_bit(logic [63:0] mask);
    if (reference.hash_width > 48 && mask_random.chance(50))
      mask[mask_random.range(48, reference.hash_width - 1)] = 1'b1;
    return mask;
  endfunction

  // Gear tables
  logic [63:0] gear_target [ENTRIES];
  bit gear_wanted [ENTRIES];

  function automatic void random_gear_target();
    for (int i = 0; i < ENTRIES; i++) begin
      gear_target[i] = program_random.next();
      gear_wanted[i] = 1'b1;
    end
  endfunction

  // Pick a byte alphabet and want only its entries
  function automatic void random_alphabet(int size);
    int value;
    for (int i = 0; i < ENTRIES; i++) begin
      gear_wanted[i] = 1'b0;
      gear_target[i] = program_random.next();
    end
    traffic.alphabet.delete();
    while (traffic.alphabet.size() < size) begin
      value = program_random.range(0, 255);
      if (!gear_wanted[value]) begin
        gear_wanted[value] = 1'b1;
        traffic.alphabet.push_back(8'(value));
      end
    end
  endfunction

  task automatic write_gear_entry(int lane, int index, logic [63:0] value);
    bit stage_ok;
    stage_ok = 1'b1;
    for (int l = 0; l < STREAMS; l++)
      if ((lane < 0 || lane == l) && (!reference.stage_known[l] || reference.stage_value[l] != value[31:0]))
        stage_ok = 1'b0;
    if (!stage_ok) begin
      ring_write(lane_address(lane, GEAR_STAGE), value[31:0]);
      for (int l = 0; l < STREAMS; l++)
        if (lane < 0 || lane == l) begin
          reference.stage_value[l] = value[31:0];
          reference.stage_known[l] = 1'b1;
        end
    end
    ring_write(lane_address(lane, GEAR_BASE + 12'(index)), value[63:32]);
    for (int l = 0; l < STREAMS; l++)
      if (lane < 0 || lane == l) begin
        reference.gear[l][index] = value;
        reference.gear_known[l][index] = 1'b1;
      end
  endtask

  // Write the wanted entries that differ from what the lanes hold
  task automatic load_gear(int lane);
    bit needed;
    int written;
    written = 0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (!gear_wanted[i])
        continue;
      needed = 1'b0;
      for (int l = 0; l < STREAMS; l++)
        if ((lane < 0 || lane == l) && (!reference.gear_known[l][i] || reference.gear[l][i] !== gear_target[i]))
          needed = 1'b1;
      if (needed) begin
        write_gear_entry(lane, i, gear_target[i]);
        written = written + 1;
      end
    end
    ring_wait();
    $display("bench: %0d gear entries written at %0.1f ns", written, $realtime);
  endtask

  // Per-stream counters and lane status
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
    ring_wait();
    $display("bench: %s: counters read, chunks %0d %0d %0d %0d", label,
             reference.chunks[0], reference.chunks[1], reference.chunks[2], reference.chunks[3]);
  endtask

  task automatic clear_counters();
    for (int s = 0; s < STREAMS; s++) begin
      ring_write(top_address(BYTES_LO + 12'(8 * s)), 32'hFFFF_FFFF, "counter clear");
      reference.bytes[s] = '0;
      reference.chunks[s] = '0;
      reference.forced[s] = '0;
      reference.files[s] = '0;
    end
    ring_wait();
  endtask

  // Compare PROTOCOL_ERROR and an empty FIFO, then clear the sticky bit
  task automatic check_status(string label);
    for (int lane = 0; lane < STREAMS; lane++) begin
      ring_expect(lane_address(lane, STATUS), 32'(reference.protocol_error[lane]), $sformatf("%s: lane %0d STATUS", label, lane));
      if (reference.protocol_error[lane]) begin
        ring_write(lane_address(lane, STATUS), 32'h1, "STATUS clear");
        ring_expect(lane_address(lane, STATUS), 32'h0, $sformatf("%s: lane %0d STATUS after clearing", label, lane));
      end
      reference.protocol_error[lane] = 1'b0;
    end
    ring_wait();
  endtask

  task automatic print_latency();
    if (max_latency >= 0)
      $display("FIGURE cut_latency_cycles %0d", max_latency);
    else
      fail("no cut latency was measured");
  endtask

  function automatic void start_generators(bit [STREAMS-1:0] streams);
    for (int s = 0; s < STREAMS; s++)
      traffic.enabled[s] = streams[s];
  endfunction

  // Workload
  function automatic void plan_workload(int beats_per_stream);
    beat_t beat;
    int remaining;
    int file_beats;
    int bytes;
    for (int s = 0; s < STREAMS; s++) begin
      remaining = beats_per_stream;
      while (remaining > 0) begin
        file_beats = program_random.range(513, remaining < 8192 ? remaining : 8192);
        if (remaining - file_beats < 513)
          file_beats = remaining <= 8192 ? remaining : remaining - 513;
        bytes = 8 * (file_beats - 1) + program_random.range(1, 8);
        remaining = remaining - file_beats;
        for (int b = 0; b < file_beats; b++) begin
          beat.data = program_random.next();
          beat.last = b == file_beats - 1;
          beat.keep = beat.last ? 8'hFF >> (8 * file_beats - bytes) : 8'hFF;
          traffic.queue[s].push_back(beat);
        end
      end
    end
  endfunction

  task automatic run_workload();
    real bytes_per_cycle;
    int cycles;
    $display("bench: workload: %0d beats on each stream, files of 4 KiB to 64 KiB", WORKLOAD_BEATS);
    power_up(1'b0);
    latency_bound_on = 1'b1;
    random_gear_target();
    load_gear(ALL_LANES);
    clk_cycles(20);
    beats_accepted = 0;
    first_beat_edge = -1;
    strict_ready = 1'b1;
    plan_workload(WORKLOAD_BEATS);
    drain("workload", 4 * WORKLOAD_BEATS);
    strict_ready = 1'b0;
    cycles = last_beat_edge - first_beat_edge + 1;
    bytes_per_cycle = 8.0 * beats_accepted / cycles;
    $display("bench: workload: %0d beats in %0d cycles, %0d descriptors", beats_accepted, cycles, descriptors_seen);
    $display("FIGURE bytes_per_cycle %0.3f", bytes_per_cycle);
    $display("FIGURE workload_start_ns %0d", int'(first_beat_time));
    $display("FIGURE workload_end_ns %0d", int'(last_beat_time));
    if (beats_accepted != 4 * WORKLOAD_BEATS || bytes_per_cycle < 32.0)
      fail($sformatf("workload accepted %0d beats at %0.3f bytes a cycle", beats_accepted, bytes_per_cycle));
    check_counters("workload");
    check_status("workload");
    print_latency();
  endtask

  // Generated cases
  string case_names [$];
  logic [63:0] case_config [8];
  logic [63:0] case_gear [ENTRIES];
  logic [79:0] case_beats [CASE_BEATS];
  logic [63:0] case_descriptors [CASE_DESCRIPTORS];

  function automatic void require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "BENCH FAIL: cannot read %s", path);
    $fclose(handle);
  endfunction

  task automatic run_case(string name);
    string base;
    int beats;
    int descriptors;
    beat_t beat;
    int stream;

    base = {"tests/cases/", name};
    require_file({base, ".cfg.hex"});
    require_file({base, ".gear.hex"});
    require_file({base, ".in.hex"});
    require_file({base, ".expect.hex"});
    for (int i = 0; i < 8; i++)
      case_config[i] = '1;
    $readmemh({base, ".cfg.hex"}, case_config);
    $readmemh({base, ".gear.hex"}, case_gear);
    beats = int'(case_config[5]);
    descriptors = int'(case_config[6]);
    if (case_config[7] !== 64'd0 || case_config[5] > CASE_BEATS || case_config[6] > CASE_DESCRIPTORS)
      $fatal(1, "BENCH FAIL: %s.cfg.hex is malformed", base);
    for (int i = 0; i <= beats && i < CASE_BEATS; i++)
      case_beats[i] = '1;
    for (int i = 0; i <= descriptors && i < CASE_DESCRIPTORS; i++)
      case_descriptors[i] = '1;
    $readmemh({base, ".in.hex"}, case_beats);
    $readmemh({base, ".expect.hex"}, case_descriptors);
    if ((beats > 0 && case_beats[beats - 1][79:76] != 4'h0) || (beats < CASE_BEATS && case_beats[beats][79:76] != 4'hF))
      $fatal(1, "BENCH FAIL: %s.in.hex does not hold %0d beats", base, beats);
    if ((descriptors > 0 && case_descriptors[descriptors - 1][63:61] != 3'b000) ||
        (descriptors < CASE_DESCRIPTORS && case_descriptors[descriptors][63:61] != 3'b111))
      $fatal(1, "BENCH FAIL: %s.expect.hex does not hold %0d descriptors", base, descriptors);
    $display("bench: case %s: %0d beats, %0d descriptors, sizes %0d %0d %0d, masks %h %h",
             name, beats, descriptors, case_config[0], case_config[1], case_config[2], case_config[3], case_config[4]);

    program_sizes(ALL_LANES, int'(case_config[0]), int'(case_config[1]), int'(case_config[2]), case_config[3], case_config[4]);
    for (int i = 0; i < ENTRIES; i++) begin
      gear_target[i] = case_gear[i];
      gear_wanted[i] = 1'b1;
    end
    load_gear(ALL_LANES);
    clear_counters();
    for (int s = 0; s < STREAMS; s++)
      case_expect_q[s].delete();
    for (int i = 0; i < descriptors; i++)
      case_expect_q[int'(case_descriptors[i][1:0])].push_back(case_descriptors[i]);
    compare_case = 1'b1;

    // Queue every beat in one step, so the streams start together
    for (int i = 0; i < beats; i++) begin
      stream = int'(case_beats[i][75:74]);
      beat.data = case_beats[i][63:0];
      beat.keep = case_beats[i][71:64];
      beat.last = case_beats[i][73];
      traffic.queue[stream].push_back(beat);
    end
    drain({"case ", name}, 4 * beats + 2000);
    for (int s = 0; s < STREAMS; s++)
      if (case_expect_q[s].size() != 0)
        fail($sformatf("case %s: stream %0d lacks %0d descriptors of the case file, first %s",
                       name, s, case_expect_q[s].size(), describe(case_expect_q[s][0])));
    compare_case = 1'b0;
    check_counters({"case ", name});
    check_status({"case ", name});
  endtask

  task automatic run_cases();
    case_names = '{"tkeep", "short_files", "cut_tail", "forced", "mixed"};
    $display("bench: cases: %0d generated cases from tests/cases", case_names.size());
    power_up(1'b0);
    latency_bound_on = 1'b1;
    foreach (case_names[i])
      run_case(case_names[i]);
    print_latency();
  endtask

  // Wait until no stream has had a beat accepted for 200 cycles
  task automatic wait_streams_stopped(string label, int limit);
    int waited;
    clk_cycles(300);
    waited = 300;
    while (edge_count - last_beat_edge < 200 && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (waited >= limit)
      fail($sformatf("%s: the streams still ran after %0d cycles of m_axis stall", label, limit));
  endtask

  task automatic read_levels(string label, int low, int high);
    logic [31:0] status;
    int level;
    for (int lane = 0; lane < STREAMS; lane++) begin
      ring_read(lane_address(lane, STATUS), status);
      level = int'(status[23:16]);
      $display("bench: backpressure: %s, lane %0d FIFO level %0d, %0d descriptors outstanding",
               label, lane, level, reference.expected[lane].size());
      if (level < low || level > high)
        fail($sformatf("%s: lane %0d FIFO level %0d, expected %0d to %0d", label, lane, level, low, high));
    end
  endtask

  // Fill every queue with m_axis stalled, first slowly, then as fast as the streams allow
  task automatic fill_queues();
    logic [63:0] ones;
    int lead;
    ones = reference.width_mask;
    ready_percent = 100;

    // One descriptor every 16 beats, so none is in flight when in_tready falls. Each lane then
    // stops with exactly READY_PLACES - 1 places free, and its output register holds one of the rest.
    $display("bench: backpressure: filling the queues with one descriptor every 16 beats");
    program_sizes(ALL_LANES, 131071, 131071, 131071, ones, ones);
    traffic.defaults();
    traffic.size_choices = '{128};
    sink_stall = 1'b1;
    start_generators('1);
    wait_streams_stopped("slow fill", 6000);
    read_levels("slow fill", QUEUE_PLACES - READY_PLACES, QUEUE_PLACES - READY_PLACES);
    sink_stall = 1'b0;
    drain("slow fill", 5000);

    // With sizes of 64 or more only the last beat of a file of 65 bytes or more closes two
    // chunks, and file ends are four cycles apart, so seven beats make at most three descriptors.
    // MAX_SIZE 65 closes a cut and a tail in the last beat of each 72-byte file and in the last
    // two beats of each 80-byte file, and the 32-byte file after each ends four beats later.
    // The one-byte files ahead of them move the point where in_tready falls through every
    // descriptor of the pattern.
    program_sizes(ALL_LANES, 64, 64, 65, ones, ones);
    for (int round = 0; round < 9; round++) begin
      $display("bench: backpressure: fast fill, round %0d", round);
      sink_stall = 1'b1;
      for (int s = 0; s < STREAMS; s++) begin
        lead = (round + 2 * s) % 9;
        for (int file = 0; file < lead; file++)
          traffic.queue_file(s, 1);
        for (int unit = 0; unit < 22; unit++) begin
          traffic.queue_file(s, 72);
          traffic.queue_file(s, 32);
          traffic.queue_file(s, 80);
          traffic.queue_file(s, 32);
        end
      end
      wait_streams_stopped($sformatf("fast fill, round %0d", round), 3000);
      read_levels($sformatf("fast fill, round %0d", round), QUEUE_PLACES - READY_PLACES, FIFO_DEPTH + 1);
      sink_stall = 1'b0;
      wait_core_idle($sformatf("fast fill, round %0d", round), 3000);
    end
  endtask

  // Backpressure
  task automatic run_backpressure();
    logic [31:0] status;
    int level;
    $display("bench: backpressure: long m_axis stalls against cut-and-tail beats and one-beat files");
    power_up(1'b0);
    random_alphabet(16);
    load_gear(ALL_LANES);
    program_sizes(ALL_LANES, 64, 96, 160, random_mask(3), random_mask(1));
    traffic.defaults();
    traffic.size_low = 65;
    traffic.size_high = 150;
    traffic.short_percent = 40;
    traffic.short_high = 8;
    for (int s = 0; s < STREAMS; s++)
      refused_edges[s] = 0;
    start_generators('1);

    for (int round = 0; round < 3; round++) begin
      // Stall m_axis until the FIFOs stop the streams
      sink_stall = 1'b1;
      clk_cycles(1200);
      for (int lane = 0; lane < STREAMS; lane++) begin
        ring_read(lane_address(lane, STATUS), status);
        level = int'(status[23:16]);
        $display("bench: backpressure: round %0d, lane %0d FIFO level %0d", round, lane, level);
        if (level < QUEUE_PLACES - READY_PLACES || level > FIFO_DEPTH + 1)
          fail($sformatf("lane %0d FIFO level %0d after a long stall", lane, level));
      end

      // Release in random bursts
      sink_stall = 1'b0;
      ready_percent = 30 + 20 * round;
      clk_cycles(600);
      for (int burst = 0; burst < 6; burst++) begin
        sink_stall = 1'b1;
        clk_cycles(program_random.range(20, 200));
        sink_stall = 1'b0;
        clk_cycles(program_random.range(20, 200));
      end
      ready_percent = 100;
      clk_cycles(300);
    end
    ready_percent = 60;
    drain("backpressure", 30000);
    ready_percent = 100;
    for (int s = 0; s < STREAMS; s++) begin
      $display("bench: backpressure: stream %0d refused %0d beats", s, refused_edges[s]);
      if (refused_edges[s] == 0)
        fail($sformatf("s%0d_axis_tready never fell under backpressure", s));
    end
    check_counters("backpressure");
    check_status("backpressure");

    fill_queues();
    check_counters("queue fills");
    check_status("queue fills");
  endtask

  // Short files
  task automatic contention_burst(int min_size, int max_size, int file_bytes, int stagger);
    program_sizes(ALL_LANES, min_size, 131071, max_size, 64'd0, 64'd0);
    for (int s = 0; s < STREAMS; s++) begin
      for (int gap = 0; gap < stagger * s; gap++)
        traffic.queue_file(s, 8);
      traffic.queue_file(s, file_bytes);
      for (int file = 0; file < 24; file++)
        traffic.queue_file(s, 1 + 7 * (file % 2));
    end
    drain($sformatf("contention at %0d bytes", file_bytes), 2000);
  endtask

  // Every stream under one set of sizes and masks until its files end
  task automatic sweep_sizes(string label, int min_size, int normal_size, int max_size,
                             logic [63:0] strict, logic [63:0] loose, int idle_percent, int cycles);
    program_sizes(ALL_LANES, min_size, normal_size, max_size, strict, loose);
    traffic.defaults();
    traffic.size_low = 200;
    traffic.size_high = 900;
    traffic.idle_percent = idle_percent;
    traffic.idle_high = 3;
    start_generators('1);
    clk_cycles(cycles);
    drain(label, 5000);
  endtask

  // Size boundaries at every byte position, the smallest MAX_SIZE and the hash bits above 47
  task automatic size_corners();
    logic [63:0] ones;
    int width;
    width = reference.hash_width;
    ones = reference.width_mask;
    random_alphabet(32);
    load_gear(ALL_LANES);

    // Odd sizes move the cut through all eight byte positions from one chunk to the next
    $display("bench: short_files: NORMAL_SIZE, MIN_SIZE and MAX_SIZE boundaries");
    sweep_sizes("NORMAL_SIZE boundary", 64, 67, 4000, ones, 64'd0, 0, 800);
    sweep_sizes("NORMAL_SIZE boundary with gaps", 64, 67, 4000, ones, 64'd0, 30, 800);
    sweep_sizes("MIN_SIZE boundary", 69, 4000, 4000, 64'd0, 64'd0, 0, 600);
    sweep_sizes("MIN_SIZE boundary with gaps", 69, 4000, 4000, 64'd0, 64'd0, 30, 600);
    sweep_sizes("MAX_SIZE boundary", 64, 64, 75, ones, ones, 0, 600);
    sweep_sizes("MAX_SIZE boundary with gaps", 64, 64, 75, ones, ones, 30, 600);

    // MAX_SIZE of 64, the smallest that the register takes, forces a cut at the last byte of
    // every eighth beat. MAX_SIZE 65 then moves the forced cut one byte on in each chunk, so the
    // 520-byte and longer files take it through every byte position.
    $display("bench: short_files: MAX_SIZE 64 and 65, forced cuts at every byte position");
    for (int round = 0; round < 16; round++) begin
      if (round % 8 == 0)
        program_sizes(ALL_LANES, 64, 64, round < 8 ? 64 : 65, ones, ones);
      for (int s = 0; s < STREAMS; s++)
        traffic.queue_file(s, (round < 8 ? 64 : 520) + (7 * round + 5 * s) % 72);
      wait_core_idle($sformatf("MAX_SIZE %0d, round %0d", round < 8 ? 64 : 65, round), 500);
      clk_cycles(4);
    end

    // One hash bit at a time, first in the loose mask, then in the strict one
    $display("bench: short_files: single-bit masks on hash bits 48 to %0d", width - 1);
    for (int bit_index = 48; bit_index < width; bit_index++)
      sweep_sizes($sformatf("loose mask bit %0d", bit_index), 64, 64, 4000, ones, 64'd1 << bit_index, 0, 150);
    for (int bit_index = 48; bit_index < width; bit_index++)
      sweep_sizes($sformatf("strict mask bit %0d", bit_index), 64, 4000, 4000, 64'd1 << bit_index, ones, 0, 150);
    check_counters("size corners");
  endtask

  task automatic run_short_files();
    $display("bench: short_files: one-beat, 9- and 31-byte files, the eight-descriptor burst, single streams, size corners");
    power_up(1'b0);
    latency_bound_on = 1'b1;
    random_alphabet(4);
    load_gear(ALL_LANES);
    program_sizes(ALL_LANES, 64, 128, 1024, random_mask(4), random_mask(2));
    traffic.defaults();
    strict_ready = 1'b1;

    // Four streams of short files
    $display("bench: short_files: four streams of 0- to 31-byte files");
    traffic.size_choices = '{0, 1, 8, 9, 31, 1, 8, 5, 16, 24};
    start_generators('1);
    clk_cycles(2000);
    drain("short files", 2000);
    check_counters("short files");

    // Cut and tail in the last beat on every stream at once
    $display("bench: short_files: eight descriptors at one edge, then one-beat files");
    contention_burst(67, 131071, 72, 0);
    contention_burst(72, 131071, 72, 0);
    contention_burst(200, 67, 72, 0);
    contention_burst(67, 131071, 72, 1);
    check_counters("contention");

    // One stream alone
    exact_latency = UNCONTENDED_LATENCY;
    for (int s = 0; s < STREAMS; s++) begin
      $display("bench: short_files: stream %0d alone", s);
      traffic.defaults();
      traffic.size_choices = '{0, 1, 8};
      start_generators(4'(1 << s));
      clk_cycles(400);
      drain($sformatf("stream %0d alone", s), 1000);
    end
    exact_latency = 0;
    strict_ready = 1'b0;
    check_counters("single streams");

    size_corners();
    check_status("short files");
    print_latency();
  endtask

  // Ring and registers
  task automatic check_lane_reset_values(int lane, string label);
    ring_expect(lane_address(lane, MIN_SIZE), RESET_MIN, {label, " MIN_SIZE"});
    ring_expect(lane_address(lane, NORMAL_SIZE), RESET_NORMAL, {label, " NORMAL_SIZE"});
    ring_expect(lane_address(lane, MAX_SIZE), RESET_MAX, {label, " MAX_SIZE"});
    ring_expect(lane_address(lane, MASK_STRICT_LO), RESET_STRICT[31:0], {label, " MASK_STRICT_LO"});
    ring_expect(lane_address(lane, MASK_STRICT_HI), (RESET_STRICT & reference.width_mask) >> 32, {label, " MASK_STRICT_HI"});
    ring_expect(lane_address(lane, MASK_LOOSE_LO), RESET_LOOSE[31:0], {label, " MASK_LOOSE_LO"});
    ring_expect(lane_address(lane, MASK_LOOSE_HI), (RESET_LOOSE & reference.width_mask) >> 32, {label, " MASK_LOOSE_HI"});
    ring_expect_masked(lane_address(lane, STATUS), 32'd0, 32'hFF00_FFFF, {label, " STATUS"});
    ring_expect(lane_address(lane, GEAR_STAGE), 32'd0, {label, " GEAR_STAGE"});
    ring_expect(lane_address(lane, GEAR_READ_SEL), 32'd0, {label, " GEAR_READ_SEL"});
    ring_wait();
  endtask

  task automatic check_lane_registers();
    logic [31:0] value;
    logic [31:0] high_mask;
    high_mask = 32'(reference.width_mask >> 32);

    // Distinct values in every lane
    for (int lane = 0; lane < STREAMS; lane++) begin
      ring_write(lane_address(lane, MIN_SIZE), 32'h1_0000 + 32'(lane * 4099 + 64));
      ring_write(lane_address(lane, NORMAL_SIZE), 32'h0_5555 + 32'(lane));
      ring_write(lane_address(lane, MAX_SIZE), 32'h1_AAAA - 32'(lane));
      ring_write(lane_address(lane, MASK_STRICT_LO), 32'hA5A5_0000 + 32'(lane));
      ring_write(lane_address(lane, MASK_STRICT_HI), 32'hFFFF_FFFF);
      ring_write(lane_address(lane, MASK_LOOSE_LO), 32'h0F0F_F0F0 ^ 32'(lane << 8));
      ring_write(lane_address(lane, MASK_LOOSE_HI), 32'h0000_1234 + 32'(lane));
      ring_write(lane_address(lane, GEAR_STAGE), 32'hDEAD_0000 + 32'(lane));
      ring_write(lane_address(lane, GEAR_READ_SEL), 32'(lane + 9));
    end
    for (int lane = 0; lane < STREAMS; lane++) begin
      string label;
      label = $sformatf("lane %0d", lane);
      ring_expect(lane_address(lane, MIN_SIZE), 32'h1_0000 + 32'(lane * 4099 + 64), {label, " MIN_SIZE"});
      ring_expect(lane_address(lane, NORMAL_SIZE), 32'h0_5555 + 32'(lane), {label, " NORMAL_SIZE"});
      ring_expect(lane_address(lane, MAX_SIZE), 32'h1_AAAA - 32'(lane), {label, " MAX_SIZE"});
      ring_expect(lane_address(lane, MASK_STRICT_LO), 32'hA5A5_0000 + 32'(lane), {label, " MASK_STRICT_LO"});
      ring_expect(lane_address(lane, MASK_STRICT_HI), high_mask, {label, " MASK_STRICT_HI"});
      ring_expect(lane_address(lane, MASK_LOOSE_LO), 32'h0F0F_F0F0 ^ 32'(lane << 8), {label, " MASK_LOOSE_LO"});
      ring_expect(lane_address(lane, MASK_LOOSE_HI), (32'h0000_1234 + 32'(lane)) & high_mask, {label, " MASK_LOOSE_HI"});
      ring_expect(lane_address(lane, GEAR_STAGE), 32'hDEAD_0000 + 32'(lane), {label, " GEAR_STAGE"});
      ring_expect_masked(lane_address(lane, GEAR_READ_SEL), 32'(lane + 9), 32'hF, {label, " GEAR_READ_SEL"});
      reference.stage_value[lane] = 32'hDEAD_0000 + 32'(lane);
    end

    // Size registers hold 17 bits
    ring_write(lane_address(0, MIN_SIZE), 32'hFFFF_FFFF);
    ring_expect_masked(lane_address(0, MIN_SIZE), 32'h1_FFFF, 32'h1_FFFF, "MIN_SIZE after writing all ones");

    // Broadcast reaches every lane
    ring_write(lane_address(ALL_LANES, NORMAL_SIZE), 32'h0_0777);
    ring_write(lane_address(ALL_LANES, GEAR_STAGE), 32'h1357_9BDF);
    for (int lane = 0; lane < STREAMS; lane++) begin
      ring_expect(lane_address(lane, NORMAL_SIZE), 32'h0_0777, $sformatf("lane %0d NORMAL_SIZE after broadcast", lane));
      ring_expect(lane_address(lane, GEAR_STAGE), 32'h1357_9BDF, $sformatf("lane %0d GEAR_STAGE after broadcast", lane));
      reference.stage_value[lane] = 32'h1357_9BDF;
    end

    // Unmapped offsets read 0 and ignore writes
    ring_write(lane_address(2, 12'h003), 32'hFFFF_FFFF);
    ring_expect(lane_address(2, 12'h003), 32'd0, "lane 2 offset 0x003");
    ring_write(lane_address(3, 12'h0FF), 32'hFFFF_FFFF);
    ring_expect(lane_address(3, 12'h0FF), 32'd0, "lane 3 offset 0x0FF");
    ring_expect(lane_address(1, 12'h009), 32'd0, "lane 1 offset 0x009");
    ring_write(top_address(TOP_UNMAPPED), 32'hFFFF_FFFF);
    ring_expect(top_address(TOP_UNMAPPED), 32'd0, "top offset 0x007");
    ring_write(top_address(ID), 32'hFFFF_FFFF, "ID write");
    ring_expect(top_address(ID), ID_VALUE, "ID after a write");
    ring_expect(top_address(12'h030), 32'd0, "top offset 0x030");
    ring_expect(top_address(12'hFFF), 32'd0, "top offset 0xFFF");
    ring_wait();
  endtask

  task automatic check_ring_errors();
    for (int station = 5; station <= 14; station++) begin
      ring_expect_error(1'b0, {4'(station), 12'h000}, $sformatf("station %0d", station));
      ring_expect_error(1'b1, {4'(station), 12'h001}, $sformatf("station %0d", station));
    end
    ring_expect_error(1'b0, lane_address(ALL_LANES, MIN_SIZE), "broadcast read");
    ring_expect_error(1'b0, lane_address(ALL_LANES, GEAR_BASE), "broadcast gear read");
    ring_expect_error(1'b1, top_address(BIST_CTRL), "BIST start with mbist_mode 0");
    ring_expect(top_address(BIST_STATUS), 32'd0, "BIST_STATUS after a refused start");
  endtask

  task automatic check_top_registers();
    ring_expect(top_address(BIST_STATUS), 32'd0, "BIST_STATUS");
    ring_expect(top_address(BIST_FAIL_LO), 32'd0, "BIST_FAIL_LO");
    ring_expect(top_address(BIST_FAIL_HI), 32'd0, "BIST_FAIL_HI");
    ring_expect(top_address(BIST_CYCLES), 32'd0, "BIST_CYCLES");
    check_counters("counters after reset");
  endtask

  // Every entry of every macro in every lane, the half alternating from macro to macro
  task automatic check_gear_tables();
    for (int lane = 0; lane < STREAMS; lane++) begin
      for (int i = 0; i < ENTRIES; i++)
        gear_target[i] = program_random.next();
      for (int i = 0; i < ENTRIES; i++)
        write_gear_entry(lane, i, gear_target[i]);
    end
    ring_wait();
    $display("bench: ring: gear tables written, reading back %0d words", STREAMS * 8 * ENTRIES);
    for (int lane = 0; lane < STREAMS; lane++) begin
      for (int select = 0; select < 16; select++) begin
        ring_write(lane_address(lane, GEAR_READ_SEL), 32'(select));
        for (int i = (select % 8 + select / 8 + lane) % 2; i < ENTRIES; i += 2)
          ring_expect(lane_address(lane, GEAR_BASE + 12'(i)), select >= 8 ? reference.gear[lane][i][63:32] : reference.gear[lane][i][31:0],
                      $sformatf("lane %0d gear macro %0d entry %0d %s half", lane, select % 8 + 1, i, select >= 8 ? "high" : "low"));
        ring_wait();
      end
    end
  endtask

  task automatic check_core_reset_errors();
    $display("bench: ring: accesses while rst_n is asserted");
    @(negedge clk);
    rst_n = 1'b0;
    clk_cycles(8);
    ring_expect_error(1'b0, lane_address(0, MIN_SIZE), "lane read in core reset");
    // Write a size that the lane takes, so that only the reset can refuse it
    ring_expect_error(1'b1, lane_address(3, MAX_SIZE), "lane write in core reset", 32'h0000_0100);
    ring_expect_error(1'b0, lane_address(1, GEAR_BASE + 12'd7), "gear read in core reset");
    ring_expect_error(1'b1, lane_address(2, GEAR_BASE + 12'd7), "gear write in core reset");
    ring_expect_error(1'b1, lane_address(ALL_LANES, NORMAL_SIZE), "broadcast write in core reset");
    ring_expect_error(1'b0, top_address(CHUNKS), "counter read in core reset");
    ring_expect_error(1'b1, top_address(BYTES_LO + 12'd8), "counter clear in core reset");
    ring_expect_error(1'b0, top_address(BIST_STATUS), "BIST_STATUS in core reset");
    ring_wait();
    @(negedge clk);
    rst_n = 1'b1;
    clk_cycles(10);

    // Gear tables survive, lane registers return to their reset values
    for (int lane = 0; lane < STREAMS; lane++) begin
      check_lane_reset_values(lane, $sformatf("lane %0d after rst_n", lane));
      ring_write(lane_address(lane, GEAR_READ_SEL), 32'(lane));
      for (int i = 0; i < ENTRIES; i += 51)
        ring_expect(lane_address(lane, GEAR_BASE + 12'(i)), reference.gear[lane][i][31:0], $sformatf("lane %0d gear entry %0d after rst_n", lane, i));
    end
    ring_write(lane_address(ALL_LANES, GEAR_READ_SEL), 32'd0);
    ring_wait();
  endtask

  // Gear writes while the streams run, with the written byte kept out of the data near the write
  task automatic gear_write_in_traffic(int lane, int index, logic [63:0] value);
    int waited;
    traffic.avoid_value = 8'(index);
    traffic.avoid_on = 1'b1;
    waited = 0;
    forever begin
      bit clean;
      clean = 1'b1;
      for (int s = 0; s < STREAMS; s++)
        if (s_tvalid[s] && !beat_avoids[s])
          clean = 1'b0;
      if (clean && waited >= 2)
        break;
      @(posedge clk);
      waited = waited + 1;
    end
    write_gear_entry(lane, index, value);
    ring_wait();
    clk_cycles(20);
    traffic.avoid_on = 1'b0;
  endtask

  task automatic gear_read_in_traffic(int lane, int select, int index);
    logic [31:0] value;
    logic [31:0] expected;
    ring_write(lane_address(lane, GEAR_READ_SEL), 32'(select));
    ring_read(lane_address(lane, GEAR_BASE + 12'(index)), value);
    expected = select >= 8 ? reference.gear[lane][index][63:32] : reference.gear[lane][index][31:0];
    if (value !== expected)
      fail($sformatf("lane %0d gear macro %0d entry %0d reads %h in traffic, expected %h", lane, select % 8 + 1, index, value, expected));
  endtask

  // Gear reads of every macro while the idle streams carry new data in every cycle
  // The lane's input register follows the idle data, so a macro read on a bubble would take its
  // bytes as addresses.
  task automatic gear_reads_on_idle_data();
    int index;
    $display("bench: ring: gear reads with new data on the idle streams in every cycle");
    idle_data_on = 1'b1;
    for (int lane = 0; lane < STREAMS; lane++) begin
      for (int select = 0; select < 16; select++) begin
        ring_write(lane_address(lane, GEAR_READ_SEL), 32'(select));
        for (int n = 0; n < 2; n++) begin
          index = idle_random.range(0, ENTRIES - 1);
          ring_expect(lane_address(lane, GEAR_BASE + 12'(index)), select >= 8 ? reference.gear[lane][index][63:32] : reference.gear[lane][index][31:0],
                      $sformatf("lane %0d gear macro %0d entry %0d %s half on idle data", lane, select % 8 + 1, index, select >= 8 ? "high" : "low"));
        end
      end
    end
    ring_wait();
    idle_data_on = 1'b0;
  endtask

  task automatic run_ring();
    logic [31:0] value;
    $display("bench: ring: registers, errors, gear tables and gear writes in traffic");
    power_up(1'b0);
    for (int lane = 0; lane < STREAMS; lane++)
      check_lane_reset_values(lane, $sformatf("lane %0d", lane));
    check_top_registers();
    check_lane_registers();
    check_ring_errors();
    check_ring_frames();

    // PROTOCOL_ERROR is sticky and clears on a written 1
    program_sizes(ALL_LANES, 64, 128, 256, 64'd0, 64'd0);
    for (int i = 0; i < ENTRIES; i++)
      gear_wanted[i] = 1'b0;
    traffic.queue_file(0, 12);
    traffic.queue_file(1, 20);
    begin
      beat_t bad;
      bad = traffic.queue[1].pop_back();
      bad.keep = 8'h0B;
      traffic.queue[1].push_back(bad);
    end
    drain("protocol error", 200);
    if (reference.chunks[0] != 1 || reference.chunks[1] != 1)
      fail("the files on streams 0 and 1 did not end");
    ring_expect(lane_address(1, STATUS), 32'h1, "lane 1 STATUS after a bad tkeep");
    ring_expect(lane_address(0, STATUS), 32'h0, "lane 0 STATUS");
    ring_write(lane_address(1, STATUS), 32'h0);
    ring_expect(lane_address(1, STATUS), 32'h1, "lane 1 STATUS after writing 0");
    ring_write(lane_address(1, STATUS), 32'h1);
    ring_expect(lane_address(1, STATUS), 32'h0, "lane 1 STATUS after writing 1");
    reference.protocol_error[1] = 1'b0;

    // Counters clear per stream
    ring_read(top_address(CHUNKS + 12'd8), value);
    if (value !== reference.chunks[1] || value == 0)
      fail($sformatf("CHUNKS[1] reads %0d, expected %0d", value, reference.chunks[1]));
    ring_write(top_address(BYTES_LO + 12'd8), 32'd0);
    reference.bytes[1] = '0;
    reference.chunks[1] = '0;
    reference.forced[1] = '0;
    reference.files[1] = '0;
    check_counters("counters after clearing stream 1");

    check_gear_tables();
    gear_reads_on_idle_data();
    check_core_reset_errors();

    // Gear writes and reads in traffic
    $display("bench: ring: gear writes and reads while all streams run");
    latency_bound_on = 1'b1;
    clear_counters();
    for (int i = 0; i < ENTRIES; i++)
      gear_wanted[i] = 1'b0;
    traffic.alphabet.delete();
    program_sizes(ALL_LANES, 64, 256, 1024, random_mask(6), random_mask(3));
    traffic.defaults();
    traffic.size_low = 100;
    traffic.size_high = 3000;
    start_generators('1);
    clk_cycles(200);
    for (int round = 0; round < 12; round++) begin
      int lane;
      lane = round % 5 == 4 ? ALL_LANES : round % 4;
      gear_write_in_traffic(lane, program_random.range(0, 255), program_random.next());
      clk_cycles(program_random.range(10, 100));
      gear_read_in_traffic(round % 4, program_random.range(0, 15), program_random.range(0, 255));
    end
    drain("gear writes in traffic", 5000);
    check_counters("gear writes in traffic");
    check_status("ring");
    print_latency();
  endtask

  // Memory BIST
  // Change mbist_mode under both resets, held for the longer of the two minimum lengths
  task automatic change_mode(bit bist);
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #1;
    mbist_mode = bist;
    #(ring_reset_length());
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    clk_cycles(10);
    ring_cycles(6);
  endtask

  // Run March C- once from BIST_CTRL and compare its result
  // An expected count of 0 takes any count from 2,560 to the limit.
  task automatic march(string label, logic [35:0] expected_fail, int expected_cycles, output int cycles);
    logic [31:0] status;
    logic [31:0] running;
    logic [31:0] fail_low;
    logic [31:0] fail_high;
    logic [31:0] count;
    int polls;

    ring_write(top_address(BIST_CTRL), 32'd1, {label, ": BIST start"});

    // The start clears the result of the run before
    ring_read(top_address(BIST_STATUS), status);
    if (status !== 32'h2)
      fail($sformatf("%s: BIST_STATUS reads %h while BIST runs, expected 00000002", label, status));
    ring_read(top_address(BIST_FAIL_LO), fail_low);
    ring_read(top_address(BIST_FAIL_HI), fail_high);
    ring_read(top_address(BIST_STATUS), running);
    if (running[1] === 1'b1 && (fail_low !== 32'd0 || fail_high !== 32'd0))
      fail($sformatf("%s: BIST fail bits %h_%h while BIST runs", label, fail_high, fail_low));
    ring_expect_error(1'b1, top_address(BIST_CTRL), {label, ": BIST start while BIST runs"});

    polls = 0;
    do begin
      ring_read(top_address(BIST_STATUS), status);
      polls = polls + 1;
    end while (status[0] !== 1'b1 && polls < 200);
    if (status[0] !== 1'b1)
      fail($sformatf("%s: BIST did not finish", label));

    ring_read(top_address(BIST_FAIL_LO), fail_low);
    ring_read(top_address(BIST_FAIL_HI), fail_high);
    ring_read(top_address(BIST_CYCLES), count);
    cycles = int'(count);
    $display("bench: bist: %s: status %h, fail bits %h_%h, %0d cycles", label, status, fail_high, fail_low, cycles);
    if ({fail_high[3:0], fail_low} !== expected_fail || fail_high[31:4] !== '0)
      fail($sformatf("%s: BIST fail bits %h_%h, expected %h", label, fail_high, fail_low, expected_fail));
    if (status[2] !== (expected_fail != 0) || status[1] !== 1'b0)
      fail($sformatf("%s: BIST_STATUS %h at the end", label, status));
    if (expected_cycles == 0 && (cycles < 2560 || cycles > BIST_CYCLE_LIMIT))
      fail($sformatf("%s: BIST_CYCLES %0d", label, cycles));
    else if (expected_cycles != 0 && cycles != expected_cycles)
      fail($sformatf("%s: BIST_CYCLES %0d, expected %0d as in the first run", label, cycles, expected_cycles));
  endtask

  // Cut a BIST start with both resets, one clk cycle later each time, and leave BIST mode under them
  // The steps cover the cycles in which the start pulse reaches the lanes as mbist_mode falls. They
  // end at the first start answered before the resets, since it has reached the core long before.
  task automatic cut_bist_starts(logic [35:0] expected_fail, int expected_cycles);
    int result;
    logic [31:0] rdata;
    realtime asserted;
    int steps;
    int limit;
    int cycles;
    $display("bench: bist: BIST starts cut by both resets, mbist_mode lowered under them");
    change_mode(1'b1);
    ring_read(top_address(BIST_STATUS), rdata);
    limit = ring_latency * ring_period_ps / clk_period_ps + 2;
    steps = 0;
    result = RING_CUT;
    while (result == RING_CUT && steps < limit) begin
      ring_start(1'b1, top_address(BIST_CTRL), 32'd1);
      wait (ring_state == RING_WAIT || ring_completions == ring_posted);
      clk_cycles(steps);

      // Assert both resets, then lower mbist_mode under them
      @(negedge clk);
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      asserted = $realtime;
      #0.1;
      mbist_mode = 1'b0;
      ring_finish(result, rdata);
      if (result == RING_TIMEOUT || result == RING_ERROR)
        fail($sformatf("BIST start cut at step %0d: %s", steps, outcome(result)));
      #(asserted + ring_reset_length() - $realtime);
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      clk_cycles(10);
      ring_cycles(6);

      // Look for a trace of the start in functional mode
      ring_expect(top_address(BIST_STATUS), 32'd0, $sformatf("BIST_STATUS after the start cut at step %0d", steps));
      ring_wait();
      change_mode(1'b1);
      steps = steps + 1;
    end
    $display("bench: bist: %0d steps, the last start answered with %s before the resets", steps, outcome(result));
    if (result == RING_CUT)
      fail($sformatf("every BIST start in %0d steps was cut before its response", steps));
    march("after the cut starts", expected_fail, expected_cycles, cycles);
  endtask

  task automatic run_bist();
    string fault;
    int fault_bit;
    int lane;
    int macro;
    logic [35:0] expected_fail;
    logic [31:0] value;
    int cycles;
    int again;

    expected_fail = '0;
    fault = "";
    fault_bit = 0;
    if ($value$plusargs("mem_fault=%s", fault) && fault != "") begin
      void'($value$plusargs("mem_fault_bit=%d", fault_bit));
      if ($sscanf(fault, "u_lane%d.u_gear_%d.u_macro", lane, macro) == 2 && macro >= 1 && macro <= 8)
        expected_fail[9 * lane + macro - 1] = 1'b1;
      else if ($sscanf(fault, "u_lane%d.u_fifo.u_macro", lane) == 1)
        expected_fail[9 * lane + 8] = 1'b1;
      else
        $fatal(1, "BENCH FAIL: cannot place the fault %s", fault);
      $display("bench: bist: read bit %0d of %s stuck at 1, expecting fail bit %0d", fault_bit, fault, 9 * lane + (expected_fail[9 * lane + 8] ? 8 : macro - 1));
    end

    $display("bench: bist: March C- on all 36 macros");
    power_up(1'b1);

    // No beat is taken in BIST mode
    traffic.defaults();
    start_generators('1);
    ring_expect(top_address(BIST_STATUS), 32'd0, "BIST_STATUS before the start");
    march("first run", expected_fail, 0, cycles);
    for (int s = 0; s < STREAMS; s++)
      traffic.enabled[s] = 1'b0;
    $display("FIGURE bist_cycles %0d", cycles);

    // Start again while every lane still holds bist_done
    march("second run, started while every lane holds bist_done", expected_fail, cycles, again);

    // Back to functional mode under both resets
    $display("bench: bist: functional traffic on the zeroed gear tables");
    for (int l = 0; l < STREAMS; l++)
      for (int i = 0; i < ENTRIES; i++) begin
        reference.gear[l][i] = '0;
        reference.gear_known[l][i] = 1'b1;
      end
    change_mode(1'b0);
    for (int l = 0; l < STREAMS; l++) begin
      logic [31:0] expected;
      expected = expected_fail[9 * l + l * 2] && fault_bit < 32 ? 32'd1 << fault_bit : 32'd0;
      ring_write(lane_address(l, GEAR_READ_SEL), 32'(l * 2));
      ring_read(lane_address(l, GEAR_BASE + 12'(l * 60)), value);
      if (value !== expected)
        fail($sformatf("lane %0d gear macro %0d entry %0d reads %h after BIST, expected %h", l, l * 2 + 1, l * 60, value, expected));
    end

    // A faulty lane is left out of the traffic
    latency_bound_on = 1'b1;
    program_sizes(ALL_LANES, 64, 100, 200, random_mask(2), random_mask(1));
    traffic.defaults();
    traffic.size_low = 1;
    traffic.size_high = 600;
    for (int l = 0; l < STREAMS; l++)
      traffic.enabled[l] = expected_fail[9 * l +: 9] == '0;
    clk_cycles(1500);
    drain("after BIST", 3000);
    check_counters("after BIST");

    // The plain run alone steps through the cut starts, to keep the fault runs short
    if (fault == "")
      cut_bist_starts(expected_fail, cycles);
    print_latency();
  endtask

  // Resets
  task automatic core_reset_in_traffic(string label);
    $display("bench: resets: %s", label);
    @(negedge clk);
    rst_n = 1'b0;
    #(core_reset_length());
    rst_n = 1'b1;
  endtask

  // Step the ring reset through a ring access, one ring cycle further each time
  task automatic step_ring_reset(logic [15:0] addr, logic [15:0] read_addr, string label);
    int result;
    logic [31:0] rdata;
    logic [31:0] written;
    logic [31:0] old_value;
    realtime asserted;
    int cut_count;
    int served;
    int steps;
    cut_count = 0;
    served = 0;
    ring_read(read_addr, old_value);
    ring_write(addr, old_value, label);
    ring_wait();
    steps = ring_latency + 2;
    for (int step = 0; step < steps; step++) begin
      written = 32'hC0DE_0000 + 32'(step);
      ring_start(1'b1, addr, written);
      wait (ring_state == RING_WAIT || ring_completions == ring_posted);
      ring_cycles(step);
      #(ring_period_ps / 2000.0);
      ring_rst_n = 1'b0;
      asserted = $realtime;
      ring_finish(result, rdata);
      if (result == RING_CUT)
        cut_count = cut_count + 1;
      else if (result == RING_OK)
        served = served + 1;
      else
        fail($sformatf("%s step %0d: %s", label, step, outcome(result)));

      // Offer the next request once the reset has taken hold
      wait (ring_reset_edges >= 4);
      ring_start_after_id(1'b0, read_addr, 32'd0, $sformatf("%s step %0d: ID after ring_rst_n", label, step));
      #(asserted + ring_reset_length() - $realtime);
      ring_rst_n = 1'b1;
      ring_finish(result, rdata);
      if (result != RING_OK)
        fail($sformatf("%s step %0d: request after ring reset: %s", label, step, outcome(result)));
      else if (rdata !== written && rdata !== old_value)
        fail($sformatf("%s step %0d: register reads %h, expected %h or %h", label, step, rdata, written, old_value));
      old_value = rdata;
      ring_cycles(program_random.range(0, 3));
    end
    for (int lane = 0; lane < STREAMS; lane++)
      reference.stage_known[lane] = 1'b0;
    $display("bench: resets: %s: %0d steps, %0d requests cut, %0d served", label, steps, cut_count, served);
  endtask

  // Step rst_n through a ring access, a few core cycles further each time
  task automatic step_core_reset(logic [15:0] addr, int stride, bit check_reset_min, string label);
    int result;
    logic [31:0] rdata;
    int errors;
    int steps;
    errors = 0;
    ring_read(addr, rdata);
    steps = ring_latency * ring_period_ps / (stride * clk_period_ps) + 2;
    for (int step = 0; step < steps; step++) begin
      ring_start(1'b0, addr, 32'd0);
      wait (ring_state == RING_WAIT || ring_completions == ring_posted);
      clk_cycles(step * stride);
      @(negedge clk);
      rst_n = 1'b0;
      fork
        begin
          #(core_reset_length());
          rst_n = 1'b1;
        end
      join_none
      ring_finish(result, rdata);
      if (result == RING_ERROR)
        errors = errors + 1;
      else if (result != RING_OK)
        fail($sformatf("%s step %0d: %s", label, step, outcome(result)));
      wait (rst_n === 1'b1);
      clk_cycles(8);
      ring_read(addr, rdata);
      if (check_reset_min && rdata !== RESET_MIN)
        fail($sformatf("%s step %0d: MIN_SIZE reads %h after rst_n", label, step, rdata));
    end
    $display("bench: resets: %s: %0d steps, %0d answered with error", label, steps, errors);
  endtask

  task automatic restart_traffic();
    drain("before reprogramming", 20000);
    program_sizes(ALL_LANES, 64, 200, 600, random_mask(4), random_mask(2));
    traffic.defaults();
    traffic.size_low = 1;
    traffic.size_high = 400;
    start_generators('1);
  endtask

  // Capture mode, test_mode high and scan_en low, entered and left under both resets
  task automatic test_mode_segment();
    int result;
    logic [31:0] rdata;
    realtime asserted;
    $display("bench: resets: test_mode 1 with scan_en 0, traffic and ring on bypassed resets");

    // Raise test_mode under both resets
    ring_wait();
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #0.1;
    test_mode = 1'b1;
    sync_edges = 0;
    asserted = $realtime;
    wait (ring_reset_edges >= 4);
    post_id_read("ID after entering test mode");
    #(asserted + ring_reset_length() + core_reset_length() - $realtime);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Registers and traffic in test mode
    check_lane_reset_values(2, "lane 2 in test mode");
    restart_traffic();
    clk_cycles(300);
    ring_write(lane_address(1, GEAR_STAGE), 32'h7E57_0001);
    ring_expect(lane_address(1, GEAR_STAGE), 32'h7E57_0001, "lane 1 GEAR_STAGE in test mode");
    reference.stage_value[1] = 32'h7E57_0001;
    gear_write_in_traffic(ALL_LANES, int'(traffic.alphabet[0]), program_random.next());
    drain("test mode", 20000);
    check_counters("test mode");

    // Each reset alone, with a request offered in its first cycle
    restart_traffic();
    clk_cycles(100);
    core_reset_in_traffic("rst_n alone in test mode");
    clk_cycles(200);
    ring_wait();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    asserted = $realtime;
    wait (ring_reset_edges >= 2);
    ring_start_after_id(1'b0, lane_address(0, MIN_SIZE), 32'd0, "ID after ring_rst_n in test mode");
    #(asserted + ring_reset_length() - $realtime);
    ring_rst_n = 1'b1;
    ring_finish(result, rdata);
    if (result != RING_OK || rdata !== RESET_MIN)
      fail($sformatf("MIN_SIZE after ring_rst_n in test mode: %s, %h", outcome(result), rdata));
    clk_cycles(300);

    // Leave test mode after four edges of each clock under both resets
    ring_wait();
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clk_cycles(4);
    ring_cycles(4);
    #0.1;
    test_mode = 1'b0;
    sync_edges = 2;
    asserted = $realtime;
    wait (ring_reset_edges >= 4);
    post_id_read("ID after leaving test mode");
    #(asserted + ring_reset_length() + core_reset_length() - $realtime);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_expect(lane_address(3, GEAR_STAGE), 32'd0, "lane 3 GEAR_STAGE after test mode");
    ring_wait();
    clk_cycles(300);
  endtask

  task automatic run_resets();
    int result;
    logic [31:0] rdata;
    realtime asserted;
    $display("bench: resets: each reset alone and both together at their minimum lengths");
    power_up(1'b0);
    latency_bound_on = 1'b1;
    random_alphabet(12);
    load_gear(ALL_LANES);
    restart_traffic();
    clk_cycles(300);

    // Core reset in mid-traffic, with a ring request in the first ring cycle after it
    for (int round = 0; round < 3; round++) begin
      core_reset_in_traffic($sformatf("rst_n alone in traffic, round %0d", round));
      ring_start(1'b0, lane_address(round, MIN_SIZE), 32'd0);
      ring_finish(result, rdata);
      if (result == RING_OK && rdata !== RESET_MIN)
        fail($sformatf("MIN_SIZE reads %h after rst_n", rdata));
      if (result == RING_CUT || result == RING_TIMEOUT)
        fail($sformatf("ring request after rst_n: %s", outcome(result)));
      clk_cycles(program_random.range(100, 400));
      check_lane_reset_values(round, "after rst_n");
    end
    restart_traffic();
    clk_cycles(200);

    // Ring reset through every cycle of an access, traffic running
    step_ring_reset(lane_address(3, GEAR_STAGE), lane_address(3, GEAR_STAGE), "ring_rst_n in a lane 3 write");
    step_ring_reset(top_address(TOP_UNMAPPED), top_address(TOP_UNMAPPED), "ring_rst_n in a top access");
    step_ring_reset(lane_address(ALL_LANES, GEAR_STAGE), lane_address(0, GEAR_STAGE), "ring_rst_n in a broadcast write");

    // Core reset through every cycle of an access
    step_core_reset(lane_address(3, MIN_SIZE), 5, 1'b1, "rst_n in a lane 3 read");
    step_core_reset(top_address(CHUNKS), 4, 1'b0, "rst_n in a counter read");
    restart_traffic();
    clk_cycles(200);

    // Both together, released in either order
    for (int order = 0; order < 2; order++) begin
      if (order == 0)
        $display("bench: resets: both resets, rst_n released first");
      else
        $display("bench: resets: both resets, ring_rst_n released first");
      ring_start(1'b1, lane_address(1, GEAR_STAGE), 32'h0BAD_F00D);
      wait (ring_state == RING_WAIT || ring_completions == ring_posted);
      ring_cycles(2);
      @(negedge clk);
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      asserted = $realtime;
      ring_finish(result, rdata);
      if (result == RING_TIMEOUT)
        fail("request in flight when both resets were asserted timed out");
      wait (ring_reset_edges >= 4);
      ring_start_after_id(1'b0, lane_address(2, GEAR_STAGE), 32'd0, $sformatf("ID after both resets, order %0d", order));
      if (order == 0) begin
        #(asserted + core_reset_length() - $realtime);
        rst_n = 1'b1;
        #(asserted + ring_reset_length() - $realtime);
        ring_rst_n = 1'b1;
      end else begin
        #(asserted + ring_reset_length() - $realtime);
        ring_rst_n = 1'b1;
        #(asserted + 1.5 * core_reset_length() - $realtime);
        rst_n = 1'b1;
      end
      ring_finish(result, rdata);
      if (result == RING_OK && rdata !== 32'd0)
        fail($sformatf("GEAR_STAGE reads %h after both resets", rdata));
      else if (result == RING_CUT || result == RING_TIMEOUT)
        fail($sformatf("request after both resets: %s", outcome(result)));
      clk_cycles(300);
    end

    test_mode_segment();
    drain("resets", 20000);
    check_counters("resets");
    check_status("resets");
    $display("bench: resets: ID read first after each of %0d ring reset releases", id_first_reads);
    print_latency();
  endtask

  // Identity register
  task automatic id_read(string label, output int latency);
    ring_wait();
    ring_expect(top_address(ID), ID_VALUE, label);
    ring_wait();
    latency = ring_latency;
  endtask

  task automatic id_write(logic [31:0] value, string label);
    ring_write(top_address(ID), value, $sformatf("%s: ID write of %h", label, value));
    ring_expect(top_address(ID), ID_VALUE, $sformatf("%s: ID after a write of %h", label, value));
  endtask

  // Release ring_rst_n with an ID read offered from the reset or a few cycles after it
  task automatic id_after_ring_reset(bit core_held, int delay, string label);
    realtime asserted;
    int accepts;
    $display("bench: identity: %s", label);
    ring_wait();
    @(negedge ring_clk);
    if (core_held)
      rst_n = 1'b0;
    ring_rst_n = 1'b0;
    asserted = $realtime;
    wait (ring_reset_edges >= 4);
    accepts = ring_accepts;
    if (delay == 0)
      post_id_read({label, ": ID"});
    #(asserted + ring_reset_length() + delay * 2.5 - $realtime);
    ring_rst_n = 1'b1;
    if (delay > 0) begin
      ring_cycles(delay);
      post_id_read({label, ": ID"});
    end
    ring_wait();
    if (ring_accepts != accepts + 1)
      fail($sformatf("%s: %0d accesses taken for one ID read", label, ring_accepts - accepts));

    // Top registers behind the station answer with error while the core domain is in reset
    if (core_held) begin
      ring_expect_error(1'b0, top_address(INFO), {label, ": INFO"});
      ring_expect(top_address(ID), ID_VALUE, {label, ": ID after an error"});
      ring_wait();
      @(negedge clk);
      rst_n = 1'b1;
      clk_cycles(10);
    end
    ring_expect(top_address(INFO), {16'd0, 8'd4, 8'(reference.hash_width)}, {label, ": INFO"});
    ring_wait();
  endtask

  task automatic run_identity();
    int id_latency;
    int info_latency;
    int result;
    logic [31:0] rdata;
    logic [31:0] info_value;
    realtime asserted;
    $display("bench: identity: ID at 0x0006, expecting %h from the ring root", ID_VALUE);
    power_up(1'b0);
    info_value = {16'd0, 8'd4, 8'(reference.hash_width)};

    // ID and its neighbours after power-up
    $display("bench: identity: ID, INFO, BIST_CYCLES and offset 0x007");
    id_read("ID", id_latency);
    ring_expect(top_address(INFO), info_value, "INFO");
    ring_wait();
    info_latency = ring_latency;
    ring_expect(top_address(BIST_CYCLES), 32'd0, "BIST_CYCLES");
    ring_expect(top_address(TOP_UNMAPPED), 32'd0, "top offset 0x007");
    ring_write(top_address(TOP_UNMAPPED), 32'hFFFF_FFFF, "top offset 0x007 write");
    ring_expect(top_address(TOP_UNMAPPED), 32'd0, "top offset 0x007 after a write");
    ring_wait();
    $display("bench: identity: latency in ring cycles, ID %0d, INFO %0d", id_latency, info_latency);
    if (id_latency >= info_latency)
      fail($sformatf("ID took %0d ring cycles, INFO %0d, so ID was not answered at the ring root", id_latency, info_latency));

    // Writes are answered without error and leave every register as it was
    $display("bench: identity: writes to ID");
    id_write(32'h0000_0000, "idle");
    id_write(32'hFFFF_FFFF, "idle");
    id_write(~ID_VALUE, "idle");
    id_write(ID_VALUE ^ 32'h0000_0001, "idle");
    id_write(32'h0000_0001, "idle");
    ring_expect(top_address(INFO), info_value, "INFO after ID writes");
    ring_expect(top_address(BIST_STATUS), 32'd0, "BIST_STATUS after ID writes");
    ring_expect(top_address(BIST_CYCLES), 32'd0, "BIST_CYCLES after ID writes");
    ring_expect(top_address(TOP_UNMAPPED), 32'd0, "top offset 0x007 after ID writes");
    ring_wait();

    // Back to back with lane accesses, errors and top registers
    $display("bench: identity: ID between other accesses");
    ring_expect(lane_address(0, MIN_SIZE), RESET_MIN, "lane 0 MIN_SIZE");
    ring_expect(top_address(ID), ID_VALUE, "ID after a lane read");
    ring_write(lane_address(1, GEAR_STAGE), 32'h1D1D_0001);
    ring_expect(top_address(ID), ID_VALUE, "ID after a lane write");
    ring_expect(lane_address(1, GEAR_STAGE), 32'h1D1D_0001, "lane 1 GEAR_STAGE after an ID read");
    ring_write(top_address(ID), 32'h1D1D_0002, "ID write between lane accesses");
    ring_expect(top_address(CHUNKS), 32'd0, "CHUNKS[0] after an ID write");
    ring_expect_error(1'b0, lane_address(ALL_LANES, MIN_SIZE), "broadcast read");
    ring_expect(top_address(ID), ID_VALUE, "ID after a refused broadcast read");
    ring_expect_error(1'b0, 16'h5000, "station 5");
    ring_expect(top_address(ID), ID_VALUE, "ID after a missing station");
    ring_expect_error(1'b1, top_address(BIST_CTRL), "BIST start with mbist_mode 0");
    ring_expect(top_address(ID), ID_VALUE, "ID after a refused BIST start");
    ring_wait();

    // Offset 0x006 elsewhere, and other top offsets ending in 6, are not ID
    $display("bench: identity: offset 0x006 of the other stations");
    ring_write(lane_address(1, MASK_LOOSE_LO), 32'h0BAD_1D06);
    ring_expect(lane_address(1, MASK_LOOSE_LO), 32'h0BAD_1D06, "lane 1 MASK_LOOSE_LO");
    ring_expect(lane_address(0, MASK_LOOSE_LO), RESET_LOOSE[31:0], "lane 0 MASK_LOOSE_LO");
    ring_write(lane_address(ALL_LANES, MASK_LOOSE_LO), 32'h5A5A_0006);
    for (int lane = 0; lane < STREAMS; lane++)
      ring_expect(lane_address(lane, MASK_LOOSE_LO), 32'h5A5A_0006, $sformatf("lane %0d MASK_LOOSE_LO after broadcast", lane));
    ring_expect_error(1'b0, 16'h5006, "station 5 offset 0x006 read");
    ring_expect_error(1'b1, 16'hE006, "station 14 offset 0x006 write");
    ring_expect_error(1'b0, 16'hF006, "broadcast read of offset 0x006");
    ring_expect(top_address(12'h016), 32'd0, "top offset 0x016");
    ring_expect(top_address(12'h046), 32'd0, "top offset 0x046");
    ring_expect(top_address(12'h106), 32'd0, "top offset 0x106");
    ring_expect(top_address(12'h806), 32'd0, "top offset 0x806");
    ring_expect(top_address(12'hFF6), 32'd0, "top offset 0xFF6");
    ring_expect(top_address(ID), ID_VALUE, "ID after the other offsets");
    ring_wait();

    // Core domain in reset, ring running
    $display("bench: identity: ID while rst_n is asserted");
    @(negedge clk);
    rst_n = 1'b0;
    clk_cycles(8);
    id_read("ID in core reset", id_latency);
    id_write(32'hFFFF_FFFF, "core reset");
    id_write(32'h0000_0000, "core reset");
    ring_expect_error(1'b0, top_address(INFO), "INFO in core reset");
    ring_expect(top_address(ID), ID_VALUE, "ID after INFO in core reset");
    ring_expect_error(1'b0, top_address(BIST_CYCLES), "BIST_CYCLES in core reset");
    ring_expect(top_address(ID), ID_VALUE, "ID after BIST_CYCLES in core reset");
    ring_expect_error(1'b0, top_address(TOP_UNMAPPED), "top offset 0x007 in core reset");
    ring_expect_error(1'b0, lane_address(2, MASK_LOOSE_LO), "lane 2 MASK_LOOSE_LO in core reset");
    ring_expect(top_address(ID), ID_VALUE, "ID after lane 2 in core reset");
    ring_wait();
    $display("bench: identity: latency in ring cycles, ID %0d in core reset", id_latency);

    // Read ID again once the core reset has long taken hold
    clk_cycles(400);
    id_read("ID late in core reset", id_latency);
    @(negedge clk);
    rst_n = 1'b1;
    clk_cycles(10);
    ring_expect(top_address(INFO), info_value, "INFO after rst_n");
    ring_expect(top_address(BIST_CYCLES), 32'd0, "BIST_CYCLES after rst_n");
    ring_expect(top_address(TOP_UNMAPPED), 32'd0, "top offset 0x007 after rst_n");
    ring_expect(top_address(ID), ID_VALUE, "ID after rst_n");
    ring_wait();

    // First access after ring_rst_n
    id_after_ring_reset(1'b0, 0, "ring_rst_n alone, ID offered at the release");
    id_after_ring_reset(1'b1, 0, "ring_rst_n with rst_n held, ID offered at the release");
    id_after_ring_reset(1'b0, 1, "ring_rst_n alone, ID offered one ring cycle after the release");
    id_after_ring_reset(1'b1, 1, "ring_rst_n with rst_n held, ID offered one ring cycle after the release");
    id_after_ring_reset(1'b1, 3, "ring_rst_n with rst_n held, ID offered three ring cycles after the release");

    // Both resets, ring_rst_n released first
    $display("bench: identity: both resets, ring_rst_n released first");
    ring_wait();
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    asserted = $realtime;
    wait (ring_reset_edges >= 4);
    post_id_read("ID after both resets");
    ring_expect_error(1'b0, top_address(INFO), "INFO after both resets, rst_n held");
    #(asserted + ring_reset_length() - $realtime);
    ring_rst_n = 1'b1;
    ring_wait();
    @(negedge clk);
    rst_n = 1'b1;
    clk_cycles(10);
    ring_expect(top_address(INFO), info_value, "INFO after both resets");
    ring_wait();

    // Cut an ID read with ring_rst_n, which may leave it unanswered but never wrong
    $display("bench: identity: ring_rst_n through an ID access");
    for (int step = 0; step < 3; step++) begin
      ring_start(1'b0, top_address(ID), 32'd0);
      wait (ring_state == RING_WAIT || ring_completions == ring_posted);
      ring_cycles(step);
      #(ring_period_ps / 2000.0);
      ring_rst_n = 1'b0;
      asserted = $realtime;
      ring_finish(result, rdata);
      if (result == RING_OK && rdata !== ID_VALUE)
        fail($sformatf("ID reads %h with ring_rst_n asserted %0d cycles after acceptance", rdata, step));
      else if (result == RING_ERROR || result == RING_TIMEOUT)
        fail($sformatf("ID read with ring_rst_n asserted %0d cycles after acceptance: %s", step, outcome(result)));
      wait (ring_reset_edges >= 4);
      post_id_read($sformatf("ID after ring_rst_n in an ID read, step %0d", step));
      #(asserted + ring_reset_length() - $realtime);
      ring_rst_n = 1'b1;
      ring_wait();
    end
    check_lane_reset_values(3, "lane 3 after the identity checks");
    $display("bench: identity: %0d ID reads offered first after a ring reset, %0d ring accesses in all", id_first_reads, ring_accepts);
  endtask

  // Random traffic, sizes and backpressure
  task automatic run_random();
    int lanes_alike;
    $display("bench: random: seed %0d", seed);
    power_up(1'b0);
    for (int phase = 0; phase < 6; phase++) begin
      random_alphabet(program_random.range(2, 24));
      load_gear(ALL_LANES);
      lanes_alike = program_random.range(0, 1);
      for (int lane = (lanes_alike ? ALL_LANES : 0); lane < (lanes_alike ? 0 : STREAMS); lane++) begin
        int min_size;
        int normal_size;
        int max_size;
        // Sizes in any order, with MIN_SIZE and MAX_SIZE at 64 or more as the lanes require
        if (program_random.chance(15)) begin
          min_size = program_random.range(64, 80);
          normal_size = program_random.range(0, 200);
          max_size = program_random.range(64, 300);
        end else begin
          min_size = program_random.range(64, 400);
          normal_size = min_size + program_random.range(0, 400);
          max_size = normal_size + program_random.range(0, 1000);
        end
        program_sizes(lane, min_size, normal_size, max_size,
                      add_high_bit(random_mask(program_random.range(0, 8))), add_high_bit(random_mask(program_random.range(0, 4))));
      end
      traffic.defaults();
      traffic.size_low = program_random.range(1, 200);
      traffic.size_high = traffic.size_low + program_random.range(0, 2000);
      traffic.short_percent = program_random.range(0, 40);
      traffic.short_high = 40;
      traffic.idle_percent = program_random.range(0, 30);
      traffic.idle_high = program_random.range(1, 12);
      traffic.keep_error_percent = program_random.range(0, 6);
      traffic.empty_end_percent = program_random.range(0, 50);
      ready_percent = program_random.range(20, 100);
      $display("bench: random: phase %0d, files %0d to %0d bytes, %0d%% short, %0d%% idle, ready %0d%%",
               phase, traffic.size_low, traffic.size_high, traffic.short_percent, traffic.idle_percent, ready_percent);
      start_generators(4'(program_random.range(1, 15)));
      for (int step = 0; step < 6; step++) begin
        clk_cycles(program_random.range(100, 500));
        if (program_random.chance(30)) begin
          sink_stall = 1'b1;
          clk_cycles(program_random.range(50, 600));
          sink_stall = 1'b0;
        end
        if (program_random.chance(30))
          gear_write_in_traffic(program_random.range(-1, 3), int'(traffic.alphabet[program_random.range(0, traffic.alphabet.size() - 1)]), program_random.next());
      end
      ready_percent = 100;
      drain($sformatf("random phase %0d", phase), 40000);
      check_counters($sformatf("random phase %0d", phase));
      check_status($sformatf("random phase %0d", phase));
      clear_counters();
    end
  endtask

  // Size register limits
  // A write of a value below 64 in bits 16:0 to MIN_SIZE or MAX_SIZE is refused with error and
  // leaves the register as it was. NORMAL_SIZE takes every value.
  localparam int SIZE_FLOOR = 64;
  localparam int SIZE_CEILING = 131071;

  function automatic string size_name(logic [11:0] offset);
    case (offset)
      MIN_SIZE: return "MIN_SIZE";
      NORMAL_SIZE: return "NORMAL_SIZE";
      default: return "MAX_SIZE";
    endcase
  endfunction

  function automatic bit size_refused(logic [11:0] offset, logic [31:0] value);
    return offset != NORMAL_SIZE && value[16:0] < 17'(SIZE_FLOOR);
  endfunction

  // Write one size register and follow it in the reference unless it must be refused
  function automatic void size_write(int lane, logic [11:0] offset, logic [31:0] value);
    bit refused;
    string label;
    refused = size_refused(offset, value);
    label = $sformatf("%s %s write of %h", lane < 0 ? "broadcast" : $sformatf("lane %0d", lane), size_name(offset), value);
    ring_post(1'b1, lane_address(lane, offset), value, refused ? RING_ERROR : RING_OK, 1'b0, '0, label);
    if (refused)
      return;
    for (int l = 0; l < STREAMS; l++) begin
      if (lane >= 0 && lane != l)
        continue;
      case (offset)
        MIN_SIZE: reference.min_size[l] = int'(value[16:0]);
        NORMAL_SIZE: reference.normal_size[l] = int'(value[16:0]);
        default: reference.max_size[l] = int'(value[16:0]);
      endcase
    end
  endfunction

  function automatic void mask_write(int lane, logic [63:0] strict, logic [63:0] loose);
    ring_write(lane_address(lane, MASK_STRICT_LO), strict[31:0]);
    ring_write(lane_address(lane, MASK_STRICT_HI), strict[63:32]);
    ring_write(lane_address(lane, MASK_LOOSE_LO), loose[31:0]);
    ring_write(lane_address(lane, MASK_LOOSE_HI), loose[63:32]);
    for (int l = 0; l < STREAMS; l++)
      if (lane < 0 || lane == l) begin
        reference.strict[l] = strict & reference.width_mask;
        reference.loose[l] = loose & reference.width_mask;
      end
  endfunction

  task automatic expect_sizes(string label);
    for (int l = 0; l < STREAMS; l++) begin
      ring_expect(lane_address(l, MIN_SIZE), 32'(reference.min_size[l]), $sformatf("%s: lane %0d MIN_SIZE", label, l));
      ring_expect(lane_address(l, NORMAL_SIZE), 32'(reference.normal_size[l]), $sformatf("%s: lane %0d NORMAL_SIZE", label, l));
      ring_expect(lane_address(l, MAX_SIZE), 32'(reference.max_size[l]), $sformatf("%s: lane %0d MAX_SIZE", label, l));
    end
    ring_wait();
  endtask

  // Write every boundary value to each size register, through each lane and the broadcast
  task automatic size_register_limits();
    logic [31:0] values [$];
    logic [11:0] offsets [3];
    int lane;
    values = '{32'd8, 32'd9, 32'd63, 32'd64, 32'(SIZE_CEILING), 32'd0, 32'd1,
               32'h0001_0008, 32'h0001_003F, 32'hFFFE_0008, 32'hFFFE_003F, 32'h0002_0009,
               32'h0002_0040, 32'hFFFF_FFFF};
    offsets = '{MIN_SIZE, NORMAL_SIZE, MAX_SIZE};
    for (int target = 0; target <= STREAMS; target++) begin
      lane = target == STREAMS ? ALL_LANES : target;
      $display("bench: size_limits: register values through %s", lane < 0 ? "the broadcast address" : $sformatf("lane %0d", lane));
      foreach (offsets[o]) begin
        // Give the lanes distinct values, so that a refused broadcast shows each lane keeping its own
        for (int l = 0; l < STREAMS; l++) begin
          size_write(l, MIN_SIZE, 32'(100 + 7 * l));
          size_write(l, NORMAL_SIZE, 32'(500 + 7 * l));
          size_write(l, MAX_SIZE, 32'(1000 + 7 * l));
        end
        foreach (values[v]) begin
          size_write(lane, offsets[o], values[v]);
          expect_sizes($sformatf("after %s %s write of %h", lane < 0 ? "broadcast" : $sformatf("lane %0d", lane), size_name(offsets[o]), values[v]));
        end
      end
    end
  endtask

  // Read the sizes back, then run all four streams until every file has ended
  task automatic size_traffic(string label, int file_low, int file_high, int cycles);
    ring_wait();
    expect_sizes(label);
    $display("bench: size_limits: %s: MIN_SIZE %0d %0d %0d %0d, MAX_SIZE %0d %0d %0d %0d", label,
             reference.min_size[0], reference.min_size[1], reference.min_size[2], reference.min_size[3],
             reference.max_size[0], reference.max_size[1], reference.max_size[2], reference.max_size[3]);
    traffic.defaults();
    traffic.size_low = file_low;
    traffic.size_high = file_high;
    traffic.short_percent = 10;
    traffic.short_high = 16;
    traffic.idle_percent = 10;
    traffic.idle_high = 3;
    start_generators('1);
    clk_cycles(cycles);
    drain(label, 20000);
    check_counters(label);
  endtask

  // Refused writes while every stream runs
  // Masks of zero cut every chunk at MIN_SIZE, below MAX_SIZE, so a write of 63 that a lane took
  // in either register would move the cuts that follow it.
  task automatic refused_writes_in_traffic();
    $display("bench: size_limits: refused writes of 63 while every stream runs");
    size_write(ALL_LANES, MIN_SIZE, SIZE_FLOOR);
    size_write(ALL_LANES, NORMAL_SIZE, SIZE_FLOOR);
    size_write(ALL_LANES, MAX_SIZE, 100);
    mask_write(ALL_LANES, 64'd0, 64'd0);
    ring_wait();
    traffic.defaults();
    traffic.size_low = 200;
    traffic.size_high = 900;
    start_generators('1);
    clk_cycles(100);

    // Send each write alone, with beats before and after it
    for (int write = 0; write < 6; write++) begin
      case (write)
        0: size_write(0, MIN_SIZE, 63);
        1: size_write(1, MAX_SIZE, 63);
        2: size_write(2, MIN_SIZE, 32'h0002_003F);
        3: size_write(3, MAX_SIZE, 32'hFFFE_003F);
        4: size_write(ALL_LANES, MIN_SIZE, 63);
        default: size_write(ALL_LANES, MAX_SIZE, 63);
      endcase
      ring_wait();
      clk_cycles(program_random.range(20, 80));
    end
    drain("refused writes in traffic", 5000);
    expect_sizes("after refused writes in traffic");
    check_counters("refused writes in traffic");
  endtask

  task automatic run_size_limits();
    logic [63:0] ones;
    int sizes [4];
    $display("bench: size_limits: MIN_SIZE and MAX_SIZE at 8, 9, 63, 64 and 131,071, by lane and by broadcast");
    power_up(1'b0);
    ones = reference.width_mask;
    random_alphabet(16);
    load_gear(ALL_LANES);
    refused_writes_in_traffic();
    size_register_limits();

    // Cut every chunk at 64 bytes, under refused writes of 63
    size_write(ALL_LANES, MIN_SIZE, 64);
    size_write(ALL_LANES, NORMAL_SIZE, 64);
    size_write(ALL_LANES, MAX_SIZE, 64);
    mask_write(ALL_LANES, 64'd0, 64'd0);
    size_write(ALL_LANES, MIN_SIZE, 63);
    size_write(1, MAX_SIZE, 8);
    size_write(3, MAX_SIZE, 32'h0002_003F);
    size_traffic("MIN_SIZE 64, MAX_SIZE 64", 1, 300, 1500);

    // Allow hash cuts from the 64th byte on
    size_write(ALL_LANES, NORMAL_SIZE, 128);
    size_write(ALL_LANES, MAX_SIZE, SIZE_CEILING);
    mask_write(ALL_LANES, random_mask(2), random_mask(1));
    size_write(0, MIN_SIZE, 0);
    size_write(2, MIN_SIZE, 63);
    size_traffic("MIN_SIZE 64 with hash cuts", 1, 600, 1500);

    // Give each lane its own MIN_SIZE and cut every chunk there
    sizes = '{SIZE_FLOOR, 65, 71, SIZE_CEILING};
    for (int l = 0; l < STREAMS; l++)
      size_write(l, MIN_SIZE, 32'(sizes[l]));
    size_write(ALL_LANES, NORMAL_SIZE, SIZE_CEILING);
    mask_write(ALL_LANES, 64'd0, 64'd0);
    size_write(ALL_LANES, MIN_SIZE, 63);
    size_traffic("MIN_SIZE 64, 65, 71 and 131,071", 1, 700, 1500);

    // Give each lane its own MAX_SIZE under the largest MIN_SIZE, so every cut is forced
    size_write(ALL_LANES, MIN_SIZE, SIZE_CEILING);
    for (int l = 0; l < STREAMS; l++)
      size_write(l, MAX_SIZE, 32'(sizes[l]));
    mask_write(ALL_LANES, ones, ones);
    size_write(ALL_LANES, MAX_SIZE, 0);
    size_write(2, MAX_SIZE, 63);
    size_traffic("MAX_SIZE 64, 65, 71 and 131,071", 1, 700, 1500);

    // Mix hash cuts at 64 bytes with forced cuts at 65
    size_write(ALL_LANES, MIN_SIZE, 64);
    size_write(ALL_LANES, NORMAL_SIZE, 65);
    size_write(ALL_LANES, MAX_SIZE, 65);
    mask_write(ALL_LANES, random_mask(3), ones);
    size_write(ALL_LANES, MIN_SIZE, 32'hFFFE_003F);
    size_traffic("MIN_SIZE 64, MAX_SIZE 65", 1, 700, 1500);

    // Force one cut of 131,071 bytes on every stream, followed by a tail
    size_write(ALL_LANES, MIN_SIZE, SIZE_CEILING);
    size_write(ALL_LANES, NORMAL_SIZE, SIZE_CEILING);
    size_write(ALL_LANES, MAX_SIZE, SIZE_CEILING);
    mask_write(ALL_LANES, ones, ones);
    size_write(ALL_LANES, MAX_SIZE, 63);
    ring_wait();
    expect_sizes("MIN_SIZE and MAX_SIZE 131,071");
    clear_counters();
    $display("bench: size_limits: one file of over 131,071 bytes on each stream");
    for (int s = 0; s < STREAMS; s++)
      traffic.queue_file(s, SIZE_CEILING + 1 + 3 * s);
    drain("MIN_SIZE and MAX_SIZE 131,071", 40000);
    check_counters("MIN_SIZE and MAX_SIZE 131,071");
    for (int s = 0; s < STREAMS; s++)
      if (reference.forced[s] != 1 || reference.files[s] != 1)
        fail($sformatf("stream %0d: %0d forced cuts and %0d file ends in the 131,071-byte file", s, reference.forced[s], reference.files[s]));
    check_status("size_limits");
  endtask

  // Sizes below the floor
  // Each step starts the lanes at MIN_SIZE and MAX_SIZE of SIZE_FLOOR, writes the small size to
  // both, reads them back and runs all four streams at full rate on the sizes the lanes hold.
  // Every chunk is then as long as MAX_SIZE, so the mask changes only the forced bit.
  int small_sizes [$];

  // File length from 32 bytes on with the most chunks a beat
  // Of equal rates the file with more chunks is taken, because it closes a cut and a tail at once.
  function automatic int densest_file(int chunk);
    int best;
    int best_chunks;
    int best_beats;
    int chunks;
    int beats;
    best = 32;
    best_chunks = (32 + chunk - 1) / chunk;
    best_beats = 4;
    for (int bytes = 33; bytes <= 32 + 8 * chunk; bytes++) begin
      chunks = (bytes + chunk - 1) / chunk;
      beats = (bytes + 7) / 8;
      if (chunks * best_beats > best_chunks * beats || (chunks * best_beats == best_chunks * beats && chunks > best_chunks)) begin
        best = bytes;
        best_chunks = chunks;
        best_beats = beats;
      end
    end
    return best;
  endfunction

  // Write one size register and return whether the lanes refused it
  task automatic small_size_write(int lane, logic [11:0] offset, int size, output bit refused);
    int result;
    logic [31:0] rdata;
    ring_wait();
    ring_post(1'b1, lane_address(lane, offset), 32'(size), EITHER, 1'b0, '0,
              $sformatf("%s %s write of %0d", lane < 0 ? "broadcast" : $sformatf("lane %0d", lane), size_name(offset), size));
    ring_finish(result, rdata);
    if (result != RING_OK && result != RING_ERROR)
      fail($sformatf("%s write of %0d: %s", size_name(offset), size, outcome(result)));
    refused = result == RING_ERROR;
  endtask

  task automatic small_size_step(int size, bit broadcast_min, logic [63:0] mask);
    bit refused;
    bit min_refused [STREAMS];
    bit max_refused [STREAMS];
    int refusals;
    logic [31:0] held_min [STREAMS];
    logic [31:0] held_max [STREAMS];
    logic [31:0] expected;
    int chunk;
    int file_bytes;
    int files;
    int low_cycles;
    int slowest;
    real rate [STREAMS];
    string name;
    string label;
    name = $sformatf("small_sizes_%0d", size);
    label = $sformatf("size %0d", size);

    // Write the size by lane to one register and by broadcast to the other
    program_sizes(ALL_LANES, SIZE_FLOOR, SIZE_FLOOR, SIZE_FLOOR, mask, mask);
    for (int l = 0; l < STREAMS; l++) begin
      small_size_write(l, broadcast_min ? MAX_SIZE : MIN_SIZE, size, refused);
      if (broadcast_min)
        max_refused[l] = refused;
      else
        min_refused[l] = refused;
    end
    small_size_write(ALL_LANES, broadcast_min ? MIN_SIZE : MAX_SIZE, size, refused);
    for (int l = 0; l < STREAMS; l++)
      if (broadcast_min)
        min_refused[l] = refused;
      else
        max_refused[l] = refused;

    // A refused write keeps the old value, a taken one holds the new
    refusals = 0;
    for (int l = 0; l < STREAMS; l++) begin
      ring_read(lane_address(l, MIN_SIZE), held_min[l]);
      ring_read(lane_address(l, MAX_SIZE), held_max[l]);
      expected = min_refused[l] ? SIZE_FLOOR : size;
      if (held_min[l] !== expected)
        fail($sformatf("%s: lane %0d MIN_SIZE reads %0d after a write %s, expected %0d", label, l, held_min[l], min_refused[l] ? "refused" : "taken", expected));
      expected = max_refused[l] ? SIZE_FLOOR : size;
      if (held_max[l] !== expected)
        fail($sformatf("%s: lane %0d MAX_SIZE reads %0d after a write %s, expected %0d", label, l, held_max[l], max_refused[l] ? "refused" : "taken", expected));
      refusals = refusals + min_refused[l] + max_refused[l];
      reference.set_sizes(l, int'(held_min[l]), SIZE_FLOOR, int'(held_max[l]), mask, mask);
    end
    if (refusals == 2 * STREAMS)
      $display("bench: small_sizes: %s: refused with error by every lane and by the broadcast, MIN_SIZE and MAX_SIZE keep %0d", label, SIZE_FLOOR);
    else if (refusals == 0)
      $display("bench: small_sizes: %s: taken by every lane and by the broadcast, MIN_SIZE and MAX_SIZE hold %0d", label, size);
    else
      fail($sformatf("%s: %0d of %0d lane registers refused the write", label, refusals, 2 * STREAMS));

    // Measure from here on
    for (int s = 0; s < STREAMS; s++) begin
      refused_edges[s] = 0;
      stream_beats[s] = 0;
    end
    figure_latency = -1;
    latency_figure_on = 1'b1;

    // Files of the densest length on all four streams from the same edge
    chunk = int'(held_max[0]);
    file_bytes = densest_file(chunk);
    files = 3600 / ((file_bytes + 7) / 8);
    $display("bench: small_sizes: %s: %0d files of %0d bytes on each stream, chunks of %0d bytes", label, files, file_bytes, chunk);
    traffic.defaults();
    for (int s = 0; s < STREAMS; s++)
      for (int file = 0; file < files; file++)
        traffic.queue_file(s, file_bytes);
    drain({label, ", densest files"}, 40000);

    // Random files of 32 bytes or more
    $display("bench: small_sizes: %s: random files of 32 to %0d bytes", label, 4 * chunk + 64);
    traffic.defaults();
    traffic.size_low = 32;
    traffic.size_high = 4 * chunk + 64;
    start_generators('1);
    clk_cycles(1500);
    drain({label, ", random files"}, 40000);
    latency_figure_on = 1'b0;

    // Figures, then the bounds
    low_cycles = 0;
    slowest = 0;
    for (int s = 0; s < STREAMS; s++) begin
      rate[s] = stream_beats[s] > 0 ? 8.0 * stream_beats[s] / (stream_beats[s] + refused_edges[s]) : 0.0;
      low_cycles = low_cycles + refused_edges[s];
      if (rate[s] < rate[slowest])
        slowest = s;
    end
    $display("bench: small_sizes: %s: beats taken %0d %0d %0d %0d, cycles with tready low %0d %0d %0d %0d", label,
             stream_beats[0], stream_beats[1], stream_beats[2], stream_beats[3],
             refused_edges[0], refused_edges[1], refused_edges[2], refused_edges[3]);
    $display("FIGURE %s_cut_latency_cycles %0d", name, figure_latency);
    for (int s = 0; s < STREAMS; s++)
      $display("FIGURE %s_lane%0d_bytes_per_cycle %0.3f", name, s, rate[s]);
    $display("FIGURE %s_ready_low_cycles %0d", name, low_cycles);
    if (figure_latency < UNCONTENDED_LATENCY)
      fail($sformatf("%s: no cut latency was measured", label));
    else if (figure_latency > LATENCY_BOUND)
      fail($sformatf("%s: cut latency of %0d cycles, over the bound of %0d", label, figure_latency, LATENCY_BOUND));
    if (low_cycles > 0 || rate[slowest] < 8.0)
      fail($sformatf("%s: the streams were refused in %0d cycles without backpressure, lane %0d took %0.3f bytes a cycle",
                     label, low_cycles, slowest, rate[slowest]));
    check_counters(label);
  endtask

  task automatic run_small_sizes();
    int size;
    logic [63:0] mask;
    if ($value$plusargs("size=%d", size))
      small_sizes = '{size};
    else
      small_sizes = '{9, 32, 55};
    $display("bench: small_sizes: MIN_SIZE and MAX_SIZE written below %0d, then four streams at full rate", SIZE_FLOOR);
    power_up(1'b0);
    random_alphabet(16);
    load_gear(ALL_LANES);
    ready_percent = 100;
    foreach (small_sizes[i]) begin
      mask = random_mask(1);
      small_size_step(small_sizes[i], i % 2 == 1, mask);
    end
    check_status("small_sizes");
  endtask

  // Ring clock locked to clk
  // ring_clk runs at a whole number of clk periods and rises a quarter period after clk, so
  // that every ring edge meets clk in the same phase and a ring access takes the same clk
  // cycles each time. The simulator rounds each delay to the picosecond, so the phase is
  // allowed a few picoseconds.
  localparam int PHASE_SLACK_PS = 5;

  realtime clk_rise_time = 0.0;

  always @(posedge clk)
    clk_rise_time = $realtime;

  function automatic void check_ring_phase(string label);
    int phase_ps;
    phase_ps = int'(($realtime - clk_rise_time) * 1000.0);
    if (phase_ps < clk_period_ps / 4 - PHASE_SLACK_PS || phase_ps > clk_period_ps / 4 + PHASE_SLACK_PS)
      fail($sformatf("%s: ring_clk rose %0d ps after clk, locked at %0d", label, phase_ps, clk_period_ps / 4));
  endfunction

  task automatic lock_ring_clock(int clk_periods, bit quiet = 1'b0);
    longint clk_ps;
    longint fall_ps;
    longint next_ps;
    ring_wait();
    clk_ps = longint'(clk_period_ps);

    // Stretch one low phase so that the next rise lands on the phase
    @(posedge ring_clk);
    fall_ps = longint'(($realtime + ring_high) * 1000.0 + 0.5);
    next_ps = longint'(clk_low * 1000.0 + 0.5) + clk_ps / 4;
    next_ps = next_ps + ((fall_ps + 300 - next_ps + clk_ps - 1) / clk_ps) * clk_ps;
    ring_low = (next_ps - fall_ps) / 1000.0;
    @(negedge ring_clk);

    ring_period_ps = clk_periods * clk_period_ps;
    ring_high = (ring_period_ps / 2) / 1000.0;
    ring_low = (ring_period_ps - ring_period_ps / 2) / 1000.0;
    repeat (3) begin
      @(posedge ring_clk);
      check_ring_phase("ring clock lock");
    end
    if (!quiet)
      $display("bench: ring_clk locked at %0d clk periods (%0d ps), rising %0d ps after clk", clk_periods, ring_period_ps, clk_period_ps / 4);
  endtask

  // Resets on a gear write's access cycle
  // The access cycle is found at the ports. A gear write lowers the lane's in_tready for one
  // cycle, so the top's skid register fills and sN_axis_tready is low in the next cycle, the
  // one in which the access owns the macros. That is the only refused beat of a stream that
  // offers a beat in every cycle, in files too long for the tlast throttle.
  // rst_n reaches the lane's registers three edges after it falls (two synchroniser flops and
  // the lane's own), and the specification bounds that path at three cycles to the ingress.
  // Asserting it from 8 cycles before the access cycle to 3 after therefore lands it on the
  // access cycle and on both neighbours for any path of up to 7 cycles.
  localparam int GEAR_ENTRY = 167;
  localparam int WINDOW_BEFORE = 8;
  localparam int WINDOW_AFTER = 3;
  localparam int CORE_RESET = 0;
  localparam int RING_RESET = 1;
  localparam int BOTH_RESETS = 2;
  // Read-backs run on a fast ring and then return to the ring of the sweep, to save time
  localparam int READ_RING_PERIODS = 2;

  int sweep_ring_periods = READ_RING_PERIODS;
  int access_cycle = -1;
  int answer_cycle = -1;
  int gear_read_select [STREAMS] = '{0, 0, 0, 0};

  function automatic string reset_name(int kind);
    case (kind)
      CORE_RESET: return "rst_n";
      RING_RESET: return "ring_rst_n";
      default: return "both resets";
    endcase
  endfunction

  // A value whose halves both differ from the entry's
  function automatic logic [63:0] fresh_gear_value(logic [63:0] old_value);
    logic [63:0] value;
    do
      value = program_random.next();
    while (value[31:0] == old_value[31:0] || value[63:32] == old_value[63:32]);
    return value;
  endfunction

  // Stage the low half, post the write of the high half and return the cycle of its acceptance
  task automatic post_gear_write(int lane, logic [63:0] value, string label, output int accepted);
    ring_write(lane_address(lane, GEAR_STAGE), value[31:0], "GEAR_STAGE write");
    ring_wait();
    reference.stage_value[lane] = value[31:0];
    ring_post(1'b1, lane_address(lane, GEAR_BASE + 12'(GEAR_ENTRY)), value[63:32], EITHER, 1'b0, '0, label);
    wait (ring_state == RING_WAIT || ring_completions == ring_posted);
    accepted = edge_count;
    check_ring_phase(label);
  endtask

  // Read both halves of the entry from each of the eight macros
  task automatic read_gear_entry(int lane, output logic [63:0] macro_value [8]);
    logic [31:0] half;
    if (sweep_ring_periods != READ_RING_PERIODS)
      lock_ring_clock(READ_RING_PERIODS, 1'b1);
    for (int select = 0; select < 16; select++) begin
      ring_write(lane_address(lane, GEAR_READ_SEL), 32'(select), "GEAR_READ_SEL write");
      ring_read(lane_address(lane, GEAR_BASE + 12'(GEAR_ENTRY)), half);
      if (select < 8)
        macro_value[select][31:0] = half;
      else
        macro_value[select - 8][63:32] = half;
    end
    gear_read_select[lane] = 15;
    if (sweep_ring_periods != READ_RING_PERIODS)
      lock_ring_clock(sweep_ring_periods, 1'b1);
  endtask

  // Gear writes without a reset, to find the access cycle and see each write land
  task automatic calibrate_access(int lane);
    logic [63:0] value;
    logic [63:0] macro_value [8];
    int accepted;
    int refused [$];
    int idle;
    int result;
    logic [31:0] rdata;
    access_cycle = -1;
    for (int round = 0; round < 4; round++) begin
      value = fresh_gear_value(reference.gear[lane][GEAR_ENTRY]);
      post_gear_write(lane, value, "calibration gear write", accepted);
      refused.delete();
      idle = 0;
      while (ring_completions != ring_posted) begin
        @(negedge clk);
        if (s_tvalid[lane] !== 1'b1)
          idle = idle + 1;
        else if (s_tready[lane] === 1'b0)
          refused.push_back(edge_count - accepted);
      end
      ring_finish(result, rdata);
      if (result != RING_OK)
        fail($sformatf("calibration gear write to lane %0d: %s", lane, outcome(result)));
      if (idle > 0)
        fail($sformatf("calibration: stream %0d offered no beat in %0d cycles of the write", lane, idle));
      if (refused.size() != 1)
        fail($sformatf("calibration: stream %0d refused %0d beats during a gear write, expected 1", lane, refused.size()));
      else if (access_cycle < 0)
        access_cycle = refused[0];
      else if (refused[0] != access_cycle)
        fail($sformatf("calibration: access in cycle %0d after acceptance, earlier %0d", refused[0], access_cycle));
      answer_cycle = edge_count - accepted;

      // The write lands in all eight macros
      read_gear_entry(lane, macro_value);
      for (int macro = 0; macro < 8; macro++)
        if (macro_value[macro] !== value)
          fail($sformatf("calibration: lane %0d macro %0d entry %0d reads %h, written %h", lane, macro + 1, GEAR_ENTRY, macro_value[macro], value));
      reference.gear[lane][GEAR_ENTRY] = value;
      clk_cycles(program_random.range(10, 40));
    end
    $display("bench: gear_reset: lane %0d gear write accepted in cycle 0 owns the macros in cycle %0d, answered in cycle %0d",
             lane, access_cycle, answer_cycle);
    if (access_cycle <= WINDOW_BEFORE)
      fail($sformatf("calibration: access cycle %0d leaves no room for the window before it", access_cycle));
  endtask

  task automatic wait_until(realtime moment);
    if ($realtime < moment)
      #(moment - $realtime);
  endtask

  // One reset in cycle access_cycle + shift of a gear write, then the first access and a read-back
  task automatic reset_on_gear_write(int lane, int kind, int shift, output string note);
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] macro_value [8];
    logic [31:0] rdata;
    logic [31:0] old_half;
    logic [31:0] new_half;
    int accepted;
    int refused;
    int result;
    int answer;
    int select;
    bit landed;
    bit mixed;
    realtime asserted;
    string label;
    old_value = reference.gear[lane][GEAR_ENTRY];
    new_value = fresh_gear_value(old_value);
    label = $sformatf("%s in cycle %0d of the access, lane %0d", reset_name(kind), shift, lane);
    post_gear_write(lane, new_value, label, accepted);

    // Watch the stream up to the reset's cycle
    refused = -1;
    forever begin
      @(negedge clk);
      if (s_tvalid[lane] === 1'b1 && s_tready[lane] === 1'b0 && refused < 0)
        refused = edge_count - accepted;
      if (edge_count - accepted >= access_cycle + shift)
        break;
    end

    // Assert in the middle of the cycle
    if (kind != RING_RESET)
      rst_n = 1'b0;
    if (kind != CORE_RESET)
      ring_rst_n = 1'b0;
    asserted = $realtime;
    if (refused >= 0 && refused != access_cycle)
      fail($sformatf("%s: beat refused in cycle %0d, the access is in cycle %0d", label, refused - access_cycle, access_cycle));
    else if (shift >= 0 && refused < 0)
      fail($sformatf("%s: no beat refused in the access cycle", label));

    // Judge the cut write: rst_n alone answers it, ring_rst_n leaves it unanswered
    ring_finish(answer, rdata);
    if (kind == CORE_RESET ? answer != RING_OK && answer != RING_ERROR : answer != RING_CUT)
      fail($sformatf("%s: the write got %s", label, outcome(answer)));

    // Release, offering the first access at once
    if (kind != RING_RESET)
      gear_read_select = '{0, 0, 0, 0};
    select = gear_read_select[lane];
    if (kind == CORE_RESET) begin
      wait_until(asserted + core_reset_length());
      rst_n = 1'b1;
      ring_post(1'b0, lane_address(lane, GEAR_BASE + 12'(GEAR_ENTRY)), '0, EITHER, 1'b0, '0, {label, ": first access"});
    end else begin
      wait (ring_reset_edges >= 4);
      ring_post(1'b0, lane_address(lane, GEAR_BASE + 12'(GEAR_ENTRY)), '0, EITHER, 1'b0, '0, {label, ": first access"});
      if (kind == BOTH_RESETS) begin
        wait_until(asserted + core_reset_length());
        rst_n = 1'b1;
        clk_cycles(10);
      end
      wait_until(asserted + ring_reset_length());
      ring_rst_n = 1'b1;
    end
    ring_finish(result, rdata);
    old_half = select >= 8 ? old_value[63:32] : old_value[31:0];
    new_half = select >= 8 ? new_value[63:32] : new_value[31:0];
    if (result != RING_OK)
      fail($sformatf("%s: first access after the reset: %s", label, outcome(result)));
    else if (rdata !== old_half && rdata !== new_half)
      fail($sformatf("%s: first access reads %h, expected %h or %h", label, rdata, old_half, new_half));

    // Check for the old or the new value, the same in every macro
    read_gear_entry(lane, macro_value);
    landed = macro_value[0] === new_value;
    mixed = 1'b0;
    for (int macro = 0; macro < 8; macro++)
      if (macro_value[macro] !== macro_value[0] || (macro_value[macro] !== old_value && macro_value[macro] !== new_value))
        mixed = 1'b1;
    if (mixed)
      fail($sformatf("%s: macros 1 to 8 read %h %h %h %h %h %h %h %h, old %h, new %h", label,
                     macro_value[0], macro_value[1], macro_value[2], macro_value[3],
                     macro_value[4], macro_value[5], macro_value[6], macro_value[7], old_value, new_value));
    else if (answer == RING_OK && !landed)
      fail($sformatf("%s: the write was answered without error but the entry kept %h", label, old_value));
    reference.gear[lane][GEAR_ENTRY] = macro_value[0];
    note = $sformatf("%0d", shift);
    if (answer == RING_OK)
      note = {note, " answered"};
    else if (answer == RING_ERROR)
      note = {note, " error"};
    else
      note = {note, " cut"};
    if (mixed)
      note = {note, " mixed"};
    else if (landed)
      note = {note, " new"};
    else
      note = {note, " old"};
  endtask

  // Every entry of the lane once, entry i from macro i mod 8 in the half that bit 3 of i selects
  task automatic check_other_entries(int lane);
    $display("bench: gear_reset: lane %0d, every entry read back from one macro", lane);
    for (int select = 0; select < 16; select++) begin
      ring_write(lane_address(lane, GEAR_READ_SEL), 32'(select), "GEAR_READ_SEL write");
      for (int i = select; i < ENTRIES; i += 16)
        ring_expect(lane_address(lane, GEAR_BASE + 12'(i)), select >= 8 ? reference.gear[lane][i][63:32] : reference.gear[lane][i][31:0],
                    $sformatf("lane %0d gear macro %0d entry %0d after the resets", lane, select % 8 + 1, i));
      ring_wait();
    end
  endtask

  task automatic sweep_gear_resets(int lane);
    string note;
    string line;
    for (int kind = CORE_RESET; kind <= BOTH_RESETS; kind++) begin
      line = "";
      for (int shift = -WINDOW_BEFORE; shift <= WINDOW_AFTER; shift++) begin
        reset_on_gear_write(lane, kind, shift, note);
        line = {line, line == "" ? "" : ", ", note};
        clk_cycles(program_random.range(20, 60));
      end
      $display("bench: gear_reset: %s in cycles %0d to %0d of the access: %s", reset_name(kind), -WINDOW_BEFORE, WINDOW_AFTER, line);
    end
  endtask

  task automatic run_gear_reset();
    int ring_cycles_list [2];
    int lanes [2];
    $display("bench: gear_reset: rst_n, ring_rst_n and both in and around a gear write's access cycle, in traffic");
    power_up(1'b0);
    latency_bound_on = 1'b1;
    traffic.avoid_value = 8'(GEAR_ENTRY);
    traffic.avoid_on = 1'b1;
    traffic.alphabet.delete();
    random_gear_target();
    load_gear(ALL_LANES);
    program_sizes(ALL_LANES, 64, 200, 600, random_mask(4), random_mask(2));
    traffic.defaults();
    traffic.size_low = 100;
    traffic.size_high = 3000;
    start_generators('1);
    clk_cycles(100);

    // A fast ring, then one near the ring's own 100 MHz
    ring_cycles_list = '{2, 11};
    lanes = '{1, 2};
    foreach (ring_cycles_list[i]) begin
      sweep_ring_periods = ring_cycles_list[i];
      lock_ring_clock(ring_cycles_list[i]);
      calibrate_access(lanes[i]);
      sweep_gear_resets(lanes[i]);
    end
    drain("gear_reset", 20000);
    lock_ring_clock(READ_RING_PERIODS);
    foreach (lanes[i])
      check_other_entries(lanes[i]);
    check_counters("gear_reset");
    check_status("gear_reset");
    print_latency();
  endtask

  // Size and mask writes under traffic
  // A lane takes a write at one clk edge that the ports do not show, after the ring edge that
  // accepts the request and before the one that gives its response. A beat accepted at edge e
  // enters the resolve loop at e + 5 and uses the new value when the write's edge is at or
  // before that. The bench keeps a view of the lane for every split of its beats that such an
  // edge can make, drops a view at the first descriptor that it does not predict, and merges
  // views that have come to the same state.
  localparam int RESOLVE_EDGE = 5;
  localparam int NO_EDGE = 1 << 30;

  bit switch_on [STREAMS] = '{0, 0, 0, 0};
  lane_view switch_views [STREAMS][$];
  bit switch_open [STREAMS] = '{0, 0, 0, 0};
  int switch_change [STREAMS];
  int switch_accepted [STREAMS];
  int switch_last_beat [STREAMS];
  int change_count = 0;
  logic [11:0] change_register [SWITCH_CHANGES];
  logic [31:0] change_value [SWITCH_CHANGES];
  int change_lane [SWITCH_CHANGES];
  bit change_broadcast [SWITCH_CHANGES];
  int change_accepted [SWITCH_CHANGES];
  int change_answered [SWITCH_CHANGES];
  int change_splits [SWITCH_CHANGES];

  function automatic string register_name(logic [11:0] offset);
    case (offset)
      MIN_SIZE: return "MIN_SIZE";
      NORMAL_SIZE: return "NORMAL_SIZE";
      MAX_SIZE: return "MAX_SIZE";
      MASK_STRICT_LO: return "MASK_STRICT_LO";
      MASK_STRICT_HI: return "MASK_STRICT_HI";
      MASK_LOOSE_LO: return "MASK_LOOSE_LO";
      default: return "MASK_LOOSE_HI";
    endcase
  endfunction

  function automatic void apply_change(lane_view view, int change);
    logic [31:0] value;
    value = change_value[change];
    case (change_register[change])
      MIN_SIZE: view.min_size = int'(value[16:0]);
      NORMAL_SIZE: view.normal_size = int'(value[16:0]);
      MAX_SIZE: view.max_size = int'(value[16:0]);
      MASK_STRICT_LO: view.strict[31:0] = value;
      MASK_STRICT_HI: view.strict[63:32] = value;
      MASK_LOOSE_LO: view.loose[31:0] = value;
      default: view.loose[63:32] = value;
    endcase
    view.strict = view.strict & reference.width_mask;
    view.loose = view.loose & reference.width_mask;
  endfunction

  // Keep one view of each state, and show the first to the rest of the bench
  function automatic void merge_views(int lane);
    lane_view kept [$];
    bit merged;
    for (int i = 0; i < switch_views[lane].size(); i++) begin
      merged = 1'b0;
      for (int j = 0; j < kept.size() && !merged; j++)
        if (kept[j].same(switch_views[lane][i])) begin
          kept[j].merge(switch_views[lane][i]);
          merged = 1'b1;
        end
      if (!merged)
        kept.push_back(switch_views[lane][i]);
    end
    switch_views[lane] = kept;
    kept[0].give(reference, lane);
  endfunction

  // Predict an accepted beat in every view, after branching off a view that switches before it
  function automatic bit switch_take_beat(int stream);
    lane_view branch;
    logic [47:0] bytes_before;
    int change;
    int views;
    if (!switch_on[stream])
      return 1'b0;
    change = switch_change[stream];
    views = switch_views[stream].size();
    if (switch_open[stream])
      for (int i = 0; i < views; i++)
        if (!switch_views[stream][i].switched) begin
          branch = switch_views[stream][i].copy();
          apply_change(branch, change);
          branch.switched = 1'b1;
          branch.earliest[change] = switch_last_beat[stream] + RESOLVE_EDGE + 1;
          branch.latest[change] = edge_count + RESOLVE_EDGE;
          if (switch_accepted[stream] > branch.earliest[change])
            branch.earliest[change] = switch_accepted[stream];
          switch_views[stream].push_back(branch);
          change_splits[change] = change_splits[change] + 1;
        end

    bytes_before = reference.bytes[stream];
    for (int i = 0; i < switch_views[stream].size(); i++) begin
      switch_views[stream][i].give(reference, stream);
      reference.bytes[stream] = bytes_before;
      reference.predict(stream, s_tdata[stream], s_tkeep[stream], s_tlast[stream], edge_count);
      switch_views[stream][i].take(reference, stream);
    end
    switch_last_beat[stream] = edge_count;
    merge_views(stream);
    return 1'b1;
  endfunction

  // Keep the views that predict this descriptor next
  function automatic void switch_take_descriptor(logic [63:0] value);
    int stream;
    lane_view kept [$];
    expected_t head;
    stream = int'(value[1:0]);
    if (!switch_on[stream])
      return;
    for (int i = 0; i < switch_views[stream].size(); i++)
      if (switch_views[stream][i].expected.size() > 0 && switch_views[stream][i].expected[0].descriptor === value) begin
        head = switch_views[stream][i].expected.pop_front();
        kept.push_back(switch_views[stream][i]);
      end
    if (kept.size() == 0) begin
      fail($sformatf("stream %0d: %s fits no edge of the register writes in flight (%0d views, first expects %s)",
                     stream, describe(value), switch_views[stream].size(),
                     switch_views[stream][0].expected.size() > 0 ? describe(switch_views[stream][0].expected[0].descriptor) : "none"));
      // Go on with the first view, so that the run ends with its errors counted once
      kept.push_back(switch_views[stream][0]);
      if (kept[0].expected.size() > 0)
        head = kept[0].expected.pop_front();
      else
        head.accepted_edge = edge_count - UNCONTENDED_LATENCY;
      head.descriptor = value;
    end
    switch_views[stream] = kept;
    kept[0].give(reference, stream);
    reference.expected[stream].push_front(head);
  endfunction

  // Follow every lane with one view
  function automatic void switch_start();
    lane_view view;
    for (int lane = 0; lane < STREAMS; lane++) begin
      view = new();
      view.take(reference, lane);
      for (int change = 0; change < SWITCH_CHANGES; change++) begin
        view.earliest[change] = NO_EDGE;
        view.latest[change] = -NO_EDGE;
      end
      switch_views[lane].delete();
      switch_views[lane].push_back(view);
      switch_on[lane] = 1'b1;
      switch_open[lane] = 1'b0;
      switch_last_beat[lane] = edge_count;
    end
    change_count = 0;
  endfunction

  // Write one register of a lane, or of all four, while the views branch
  task automatic switch_write(int lane, logic [11:0] offset, logic [31:0] value);
    int first;
    ring_wait();
    first = change_count;
    for (int l = 0; l < STREAMS; l++) begin
      if (lane >= 0 && lane != l)
        continue;
      if (change_count >= SWITCH_CHANGES)
        $fatal(1, "BENCH FAIL: more than %0d register changes in one phase", SWITCH_CHANGES);
      change_register[change_count] = offset;
      change_value[change_count] = value;
      change_lane[change_count] = l;
      change_broadcast[change_count] = lane < 0;
      change_splits[change_count] = 0;
      switch_change[l] = change_count;
      switch_accepted[l] = -NO_EDGE;
      switch_open[l] = 1'b1;
      for (int i = 0; i < switch_views[l].size(); i++)
        switch_views[l][i].switched = 1'b0;
      change_count = change_count + 1;
    end
    ring_write(lane_address(lane, offset), value, $sformatf("%s write in traffic", register_name(offset)));

    // Drop the views that switch before the acceptance
    wait (ring_state == RING_WAIT || ring_completions == ring_posted);
    for (int change = first; change < change_count; change++) begin
      int l;
      lane_view kept [$];
      kept.delete();
      l = change_lane[change];
      change_accepted[change] = edge_count;
      switch_accepted[l] = edge_count;
      for (int i = 0; i < switch_views[l].size(); i++)
        if (!switch_views[l][i].switched || switch_views[l][i].latest[change] >= edge_count) begin
          if (switch_views[l][i].switched && switch_views[l][i].earliest[change] < edge_count)
            switch_views[l][i].earliest[change] = edge_count;
          kept.push_back(switch_views[l][i]);
        end
      switch_views[l] = kept;
      merge_views(l);
    end

    // Switch every view by the response, and drop those that switch after it
    ring_wait();
    for (int change = first; change < change_count; change++) begin
      int l;
      lane_view kept [$];
      kept.delete();
      l = change_lane[change];
      change_answered[change] = edge_count;
      for (int i = 0; i < switch_views[l].size(); i++) begin
        if (!switch_views[l][i].switched && switch_last_beat[l] + RESOLVE_EDGE < edge_count) begin
          apply_change(switch_views[l][i], change);
          switch_views[l][i].switched = 1'b1;
          switch_views[l][i].earliest[change] = switch_last_beat[l] + RESOLVE_EDGE + 1;
          if (switch_views[l][i].earliest[change] < switch_accepted[l])
            switch_views[l][i].earliest[change] = switch_accepted[l];
          switch_views[l][i].latest[change] = edge_count;
        end
        if (switch_views[l][i].switched && switch_views[l][i].earliest[change] <= edge_count) begin
          if (switch_views[l][i].latest[change] > edge_count)
            switch_views[l][i].latest[change] = edge_count;
          kept.push_back(switch_views[l][i]);
        end
      end
      if (kept.size() == 0)
        $fatal(1, "BENCH FAIL: lane %0d: no view left inside the window of %s", l, register_name(change_register[change]));
      switch_views[l] = kept;
      switch_open[l] = 1'b0;
      merge_views(l);
    end
  endtask

  // After the drain: a view must have predicted every descriptor, and its registers must read back
  task automatic switch_finish(string label);
    int narrowed;
    narrowed = 0;
    for (int lane = 0; lane < STREAMS; lane++) begin
      lane_view kept [$];
      lane_view view;
      kept.delete();
      for (int i = 0; i < switch_views[lane].size(); i++)
        if (switch_views[lane][i].expected.size() == 0)
          kept.push_back(switch_views[lane][i]);
      if (kept.size() == 0) begin
        fail($sformatf("%s: lane %0d: every view still waits for a descriptor, first %s", label, lane,
                       describe(switch_views[lane][0].expected[0].descriptor)));
        kept.push_back(switch_views[lane][0]);
      end
      switch_views[lane] = kept;
      merge_views(lane);
      view = switch_views[lane][0];
      switch_on[lane] = 1'b0;

      for (int change = 0; change < change_count; change++)
        if (change_lane[change] == lane)
          $display("bench: register_switch: %s: lane %0d %s %h%s: edges 0 to %0d after acceptance, %0d splits of the beats, descriptors fit edges %0d to %0d",
                   label, lane, register_name(change_register[change]), change_value[change], broadcast_note(change),
                   change_answered[change] - change_accepted[change], change_splits[change] + 1,
                   view.earliest[change] - change_accepted[change], view.latest[change] - change_accepted[change]);
      for (int change = 0; change < change_count; change++)
        if (change_lane[change] == lane && (view.earliest[change] > change_accepted[change] || view.latest[change] < change_answered[change]))
          narrowed = narrowed + 1;
      if (switch_views[lane].size() > 1)
        fail($sformatf("%s: lane %0d ends with %0d different views", label, lane, switch_views[lane].size()));

      ring_expect(lane_address(lane, MIN_SIZE), 32'(view.min_size), $sformatf("%s: lane %0d MIN_SIZE", label, lane));
      ring_expect(lane_address(lane, NORMAL_SIZE), 32'(view.normal_size), $sformatf("%s: lane %0d NORMAL_SIZE", label, lane));
      ring_expect(lane_address(lane, MAX_SIZE), 32'(view.max_size), $sformatf("%s: lane %0d MAX_SIZE", label, lane));
      ring_expect(lane_address(lane, MASK_STRICT_LO), view.strict[31:0], $sformatf("%s: lane %0d MASK_STRICT_LO", label, lane));
      ring_expect(lane_address(lane, MASK_STRICT_HI), view.strict[63:32], $sformatf("%s: lane %0d MASK_STRICT_HI", label, lane));
      ring_expect(lane_address(lane, MASK_LOOSE_LO), view.loose[31:0], $sformatf("%s: lane %0d MASK_LOOSE_LO", label, lane));
      ring_expect(lane_address(lane, MASK_LOOSE_HI), view.loose[63:32], $sformatf("%s: lane %0d MASK_LOOSE_HI", label, lane));
    end
    ring_wait();

    // A change that moves no cut leaves every edge of its window open and tests nothing
    $display("bench: register_switch: %s: %0d of %0d changes moved a descriptor and narrowed their edge", label, narrowed, change_count);
    if (narrowed == 0)
      fail($sformatf("%s: no change moved a descriptor", label));
  endtask

  function automatic string broadcast_note(int change);
    if (change_broadcast[change])
      return " by broadcast";
    return "";
  endfunction

  // A new half for one of the masks, with a few bits set
  function automatic logic [31:0] new_mask_half(logic [11:0] offset, int bits);
    logic [63:0] mask;
    mask = add_high_bit(random_mask(bits));
    return offset == MASK_STRICT_LO || offset == MASK_LOOSE_LO ? mask[31:0] : mask[63:32];
  endfunction

  task automatic switch_traffic(int idle_percent);
    traffic.defaults();
    traffic.size_low = 300;
    traffic.size_high = 4000;
    traffic.idle_percent = idle_percent;
    traffic.idle_high = 3;
    start_generators('1);
    switch_start();
    clk_cycles(200);
  endtask

  task automatic switch_phase_end(string label);
    drain(label, 20000);
    switch_finish(label);
    check_counters(label);
    check_status(label);
  endtask

  task automatic run_register_switch();
    logic [11:0] halves [4];
    logic [11:0] sizes [3];
    $display("bench: register_switch: mask halves, a mask with a size, and broadcasts written while every stream runs");
    power_up(1'b0);
    latency_bound_on = 1'b1;
    random_alphabet(24);
    load_gear(ALL_LANES);
    program_sizes(ALL_LANES, 64, 96, 2048, random_mask(5), random_mask(3));
    lock_ring_clock(11);
    halves = '{MASK_STRICT_LO, MASK_STRICT_HI, MASK_LOOSE_LO, MASK_LOOSE_HI};
    sizes = '{MIN_SIZE, NORMAL_SIZE, MAX_SIZE};

    // Each mask half alone, in every lane, with and without gaps between beats
    for (int round = 0; round < 2; round++) begin
      $display("bench: register_switch: each mask half alone, round %0d", round);
      switch_traffic(round == 0 ? 0 : 20);
      for (int lane = 0; lane < STREAMS; lane++)
        foreach (halves[h]) begin
          switch_write(lane, halves[h], new_mask_half(halves[h], halves[h] <= MASK_STRICT_HI ? 5 : 3));
          clk_cycles(program_random.range(30, 200));
        end
      switch_phase_end($sformatf("mask halves, round %0d", round));
    end

    // Dense cuts under one mask, so that a change moves a cut in many beats
    for (int loose_only = 0; loose_only < 2; loose_only++) begin
      logic [11:0] low;
      string mask_name;
      low = loose_only ? MASK_LOOSE_LO : MASK_STRICT_LO;
      mask_name = register_name(low);
      $display("bench: register_switch: %s and its high half with a cut a few bytes after MIN_SIZE", mask_name);
      program_sizes(ALL_LANES, 64, loose_only ? 64 : 131071, 131071, random_mask(2), random_mask(2));
      switch_traffic(0);
      for (int round = 0; round < (loose_only ? 4 : 12); round++)
        for (int lane = 0; lane < STREAMS; lane++)
          for (int high = 0; high < 2; high++) begin
            switch_write(lane, low + 12'(high), new_mask_half(low + 12'(high), 2));
            clk_cycles(program_random.range(30, 120));
          end
      switch_phase_end($sformatf("dense cuts under %s", mask_name));
    end
    program_sizes(ALL_LANES, 64, 96, 2048, random_mask(5), random_mask(3));

    // A mask half and a size back to back
    $display("bench: register_switch: a mask half and a size together");
    switch_traffic(0);
    for (int lane = 0; lane < STREAMS; lane++)
      foreach (sizes[z]) begin
        logic [11:0] half;
        int size;
        half = halves[program_random.range(0, 3)];
        case (sizes[z])
          MIN_SIZE: size = program_random.range(64, 160);
          NORMAL_SIZE: size = program_random.range(64, 200);
          default: size = program_random.range(70, 300);
        endcase
        if (program_random.chance(50)) begin
          switch_write(lane, half, new_mask_half(half, 4));
          switch_write(lane, sizes[z], 32'(size));
        end else begin
          switch_write(lane, sizes[z], 32'(size));
          switch_write(lane, half, new_mask_half(half, 4));
        end
        clk_cycles(program_random.range(30, 200));
      end
    switch_phase_end("mask and size");

    // Broadcasts, alone and in pairs
    $display("bench: register_switch: broadcasts to all four lanes");
    switch_traffic(10);
    for (int round = 0; round < 3; round++) begin
      foreach (halves[h]) begin
        switch_write(ALL_LANES, halves[h], new_mask_half(halves[h], 4));
        clk_cycles(program_random.range(30, 200));
      end
      switch_write(ALL_LANES, MIN_SIZE, 32'(program_random.range(64, 160)));
      switch_write(ALL_LANES, MASK_STRICT_LO, new_mask_half(MASK_STRICT_LO, 4));
      clk_cycles(program_random.range(30, 200));
      switch_write(ALL_LANES, NORMAL_SIZE, 32'(program_random.range(64, 200)));
      switch_write(ALL_LANES, MAX_SIZE, 32'(program_random.range(70, 300)));
      clk_cycles(program_random.range(30, 200));
    end
    switch_phase_end("broadcasts");
    print_latency();
  endtask

  // Main sequence
  initial begin : main
    real period_ns;
    int watchdog_us;

    // Refuse to run without the expected revision
    // The value belongs to the release that the run judges, so the bench keeps none of its own.
    if (!EXPECTED_REVISION_GIVEN)
      $fatal(1, "BENCH FAIL: no expected REVISION; define CHK_EXPECTED_REVISION in the run's configuration");
    $display("bench: expecting ID %h, REVISION %h from the run's configuration", ID_VALUE, EXPECTED_REVISION);

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("trace=%d", trace));
    program_random = new(seed, 0);
    sink_random = new(seed, 2);
    mask_random = new(seed, 3);
    idle_random = new(seed, 4);
    traffic = new(seed);
    reference = new();
    ring_ops = new();
    clk_period_ps = int'(period_ns * 1000.0);
    ring_period_ps = test_name == "bist" || test_name == "resets" || test_name == "identity" ? SLOW_RING_PS : FAST_RING_PS;
    id_at_release = test_name == "resets" || test_name == "identity";

    // Take the ring clock's period from the plusargs where a run names it
    // Power is judged with ring_clk at its own period, not the fast one that loads the tables.
    ring_period_given = $value$plusargs("ring_period_ns=%f", ring_period_ns);
    if (ring_period_given)
      ring_period_ps = int'(ring_period_ns * 1000.0);
    clk_high = (clk_period_ps / 2) / 1000.0;
    clk_low = (clk_period_ps - clk_period_ps / 2) / 1000.0;
    ring_high = (ring_period_ps / 2) / 1000.0;
    ring_low = (ring_period_ps - ring_period_ps / 2) / 1000.0;
    $display("bench: test %s, clk %0d ps, ring_clk %0d ps, seed %0d", test_name, clk_period_ps, ring_period_ps, seed);

    for (int s = 0; s < STREAMS; s++) begin
      s_tdata[s] = '0;
      s_tkeep[s] = '0;
      last_tlast_edge[s] = -100;
      refused_edges[s] = 0;
      stream_beats[s] = 0;
      release_waiting[s] = 1'b0;
      beat_avoids[s] = 1'b0;
    end

    // Clocks
    fork
      forever begin
        #clk_low clk = 1'b1;
        #clk_high clk = 1'b0;
      end
      begin
        #0.317;
        forever begin
          ring_clk = 1'b1;
          #ring_high ring_clk = 1'b0;
          #ring_low;
        end
      end
    join_none

    // Watchdog, at about three times the run's own length
    case (test_name)
      "ring", "cases": watchdog_us = 1500;
      "resets", "random": watchdog_us = 800;
      "gear_reset", "register_switch": watchdog_us = 600;
      default: watchdog_us = 300;
    endcase
    // Allow for a slow ring clock, since loading the gear tables takes most of a run
    if (ring_period_given && ring_period_ps > FAST_RING_PS)
      watchdog_us = watchdog_us * (ring_period_ps / FAST_RING_PS);
    fork
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL: watchdog after %0d us in test %s", watchdog_us, test_name);
        $fatal(1, "BENCH FAIL: watchdog");
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "cases": run_cases();
      "backpressure": run_backpressure();
      "short_files": run_short_files();
      "ring": run_ring();
      "bist": run_bist();
      "resets": run_resets();
      "identity": run_identity();
      "random": run_random();
      "size_limits": run_size_limits();
      "small_sizes": run_small_sizes();
      "gear_reset": run_gear_reset();
      "register_switch": run_register_switch();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("bench: %0d beats, %0d descriptors, %0d ring accesses, %0.1f us", beats_accepted, descriptors_seen, ring_accepts, $realtime / 1000.0);
    finish_run();
  end

endmodule
