// Ring access across a core reset testbench

`timescale 1ns/1ps

module chk_ring_reset_tb;

  import chk_tb_pkg::*;

  localparam int CORE_RESET_CLK = 64;
  localparam int CORE_RESET_RING = 4;
  localparam int RING_RESET_RING = 8;
  localparam int RING_RESET_CLK = 16;
  localparam int RESPONSE_LIMIT = 400;
  // No station can finish an access this soon after the root takes it.
  localparam real EARLY_WINDOW_NS = 40.0;

  // Stations
  localparam int ALL_LANES = -1;
  localparam int TOP_STATION = -2;

  // Register map
  localparam logic [11:0] INFO = 12'h000;
  localparam logic [11:0] CHUNKS = 12'h012;
  localparam logic [11:0] MIN_SIZE = 12'h000;
  localparam logic [11:0] NORMAL_SIZE = 12'h001;
  localparam logic [11:0] MAX_SIZE = 12'h002;
  localparam logic [11:0] MASK_STRICT_LO = 12'h004;
  localparam logic [11:0] MASK_STRICT_HI = 12'h005;
  localparam logic [11:0] MASK_LOOSE_LO = 12'h006;
  localparam logic [11:0] MASK_LOOSE_HI = 12'h007;
  localparam logic [11:0] GEAR_STAGE = 12'h00C;
  localparam logic [11:0] GEAR_READ_SEL = 12'h00D;
  localparam logic [11:0] GEAR_BASE = 12'h100;

  // Lane registers that a core reset sets, in the order they are checked
  localparam int CHECKED = 9;
  localparam logic [11:0] CHECKED_OFFSET [CHECKED] = '{MIN_SIZE, NORMAL_SIZE, MAX_SIZE, MASK_STRICT_LO,
      MASK_STRICT_HI, MASK_LOOSE_LO, MASK_LOOSE_HI, GEAR_STAGE, GEAR_READ_SEL};
  localparam string CHECKED_NAME [CHECKED] = '{"MIN_SIZE", "NORMAL_SIZE", "MAX_SIZE", "MASK_STRICT_LO",
      "MASK_STRICT_HI", "MASK_LOOSE_LO", "MASK_LOOSE_HI", "GEAR_STAGE", "GEAR_READ_SEL"};

  // Ring access outcomes
  localparam int RING_OK = 0;
  localparam int RING_ERROR = 1;
  localparam int RING_TIMEOUT = 2;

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
  logic m_tready = 1'b1;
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
  string test_name = "inflight";
  string station_name = "lane0";
  string access_name = "max_write";
  int station = 0;
  int seed = 1;
  random_source random;
  int hash_width = 64;
  bit checks_on = 1'b0;
  int error_count = 0;
  int case_errors = 0;
  int case_count = 0;
  int failed_cases = 0;
  string case_label = "start";
  string failed_lines [$];
  int error_answers = 0;
  int clean_answers = 0;

  function automatic void fail(string message);
    error_count = error_count + 1;
    case_errors = case_errors + 1;
    $display("BENCH FAIL at %0.3f ns: %s: %s", $realtime, case_label, message);
  endfunction

  // Clocks
  // The ring clock's low phase can be stretched once between cases, which moves its phase
  // against clk without any short cycle.
  real clk_period_ns = 0.889;
  real ring_period_ns = 10.0;
  real ring_phase_ns = 0.317;
  realtime ring_stretch = 0.0;

  // Start once main has read the periods, with each clk phase a whole number of picoseconds
  initial begin : clocks
    int clk_ps;
    #0.001;
    clk_ps = int'(clk_period_ns * 1000.0);
    fork
      forever begin
        #(0.001 * (clk_ps - clk_ps / 2)) clk = 1'b1;
        #(0.001 * (clk_ps / 2)) clk = 1'b0;
      end
      begin
        #(ring_phase_ns);
        forever begin
          ring_clk = 1'b1;
          #(ring_period_ns / 2.0) ring_clk = 1'b0;
          #(ring_period_ns / 2.0 + ring_stretch);
          ring_stretch = 0.0;
        end
      end
    join_none
  end

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Move the ring clock by a random part of a clk period
  task automatic shift_ring_phase();
    ring_stretch = 0.001 * random.range(1, int'(clk_period_ns * 1000.0) - 1);
    wait (ring_stretch == 0.0);
  endtask

  // Hold rst_n for its minimum, 64 clk cycles (56.9 ns) rounded up to 57.6 ns
  real hold_ns = 57.6;
  realtime fall_time = 0.0;
  realtime rise_time = 0.0;

  task automatic core_reset_pulse(realtime fall_at);
    if (fall_at > $realtime)
      #(fall_at - $realtime);
    rst_n = 1'b0;
    fall_time = $realtime;
    #(hold_ns);
    rst_n = 1'b1;
    rise_time = $realtime;
  endtask

  // Ring ports
  // The port block notes the edge that takes the request and keeps the first response after it.
  bit ring_taken = 1'b0;
  bit ring_answered = 1'b0;
  realtime take_time = 0.0;
  realtime answer_time = 0.0;
  logic [31:0] answer_data = '0;
  logic answer_error = 1'b0;

  always @(posedge ring_clk) begin : ring_port
    if (ring_req_valid && ring_req_ready === 1'b1 && !ring_taken) begin
      ring_taken = 1'b1;
      take_time = $realtime;
    end
    if (ring_rsp_valid === 1'b1 && ring_taken && !ring_answered) begin
      ring_answered = 1'b1;
      answer_time = $realtime;
      answer_data = ring_rsp_rdata;
      answer_error = ring_rsp_error;
    end else if (checks_on && ring_rst_n === 1'b1 && ring_rsp_valid !== 1'b0) begin
      fail(ring_rsp_valid === 1'b1 ? "ring response with no request in flight" : "ring_rsp_valid is unknown");
    end
  end

  always @(negedge ring_clk) begin : ring_request_off
    if (ring_taken)
      ring_req_valid = 1'b0;
  end

  function automatic void ring_offer(bit write, logic [15:0] addr, logic [31:0] wdata);
    ring_taken = 1'b0;
    ring_answered = 1'b0;
    ring_req_valid = 1'b1;
    ring_req_write = write;
    ring_req_addr = addr;
    ring_req_wdata = write ? wdata : 32'd0;
  endfunction

  // Wait for the response of the offered request
  task automatic ring_collect(output int result, output logic [31:0] rdata);
    int waited;
    waited = 0;
    rdata = '0;
    forever begin
      @(negedge ring_clk);
      if (ring_answered) begin
        rdata = answer_data;
        if (answer_error !== 1'b0 && answer_error !== 1'b1)
          fail($sformatf("ring_rsp_error is %b", answer_error));
        result = answer_error === 1'b1 ? RING_ERROR : RING_OK;
        return;
      end
      waited = waited + 1;
      if (waited > RESPONSE_LIMIT) begin
        ring_req_valid = 1'b0;
        result = RING_TIMEOUT;
        return;
      end
    end
  endtask

  // Stop the run once the ring hangs, since every later access would wait behind it
  task automatic give_up(logic [15:0] addr);
    fail($sformatf("no response to the access to %h within %0d ring cycles", addr, RESPONSE_LIMIT));
    failed_lines.push_back({case_label, ": no response"});
    summary();
    $fatal(1, "BENCH FAIL: the ring stopped answering");
  endtask

  task automatic ring_access(bit write, logic [15:0] addr, logic [31:0] wdata, output int result, output logic [31:0] rdata);
    @(negedge ring_clk);
    ring_offer(write, addr, wdata);
    ring_collect(result, rdata);
    if (result == RING_TIMEOUT)
      give_up(addr);
  endtask

  task automatic ring_write(logic [15:0] addr, logic [31:0] wdata);
    int result;
    logic [31:0] rdata;
    ring_access(1'b1, addr, wdata, result, rdata);
    if (result != RING_OK)
      fail($sformatf("write of %h to %h answered with error", wdata, addr));
  endtask

  task automatic ring_read(logic [15:0] addr, output logic [31:0] rdata);
    int result;
    ring_access(1'b0, addr, 32'd0, result, rdata);
    if (result != RING_OK) begin
      fail($sformatf("read of %h answered with error", addr));
      rdata = 'x;
    end
  endtask

  task automatic ring_expect(logic [15:0] addr, logic [31:0] expected, string name);
    logic [31:0] rdata;
    ring_read(addr, rdata);
    if (rdata !== expected)
      fail($sformatf("%s (%h) reads %h, expected %h", name, addr, rdata, expected));
  endtask

  // Addresses
  function automatic logic [15:0] station_address(int target, logic [11:0] offset);
    if (target == TOP_STATION)
      return {4'h0, offset};
    if (target == ALL_LANES)
      return {4'hF, offset};
    return {4'(target + 1), offset};
  endfunction

  function automatic bit targets_lane(int lane);
    return station == ALL_LANES || station == lane;
  endfunction

  // Lane register values after a core reset, from the interface's table
  logic [31:0] expected_register [STREAMS][CHECKED];

  function automatic void expect_reset_values(int lane);
    logic [31:0] high;
    high = hash_width >= 64 ? 32'hFFFF_FFFF : (32'd1 << (hash_width - 32)) - 32'd1;
    expected_register[lane][0] = 32'(RESET_MIN);
    expected_register[lane][1] = 32'(RESET_NORMAL);
    expected_register[lane][2] = 32'(RESET_MAX);
    expected_register[lane][3] = RESET_STRICT[31:0];
    expected_register[lane][4] = RESET_STRICT[63:32] & high;
    expected_register[lane][5] = RESET_LOOSE[31:0];
    expected_register[lane][6] = RESET_LOOSE[63:32] & high;
    expected_register[lane][7] = 32'd0;
    expected_register[lane][8] = 32'd0;
  endfunction

  function automatic int checked_index(logic [11:0] offset);
    for (int index = 0; index < CHECKED; index++)
      if (CHECKED_OFFSET[index] == offset)
        return index;
    return -1;
  endfunction

  // Read every checked register of the target lanes; returns the names that differ
  task automatic check_registers(output string differing);
    logic [31:0] rdata;
    differing = "";
    for (int lane = 0; lane < STREAMS; lane++) begin
      if (!targets_lane(lane))
        continue;
      for (int index = 0; index < CHECKED; index++) begin
        ring_read(station_address(lane, CHECKED_OFFSET[index]), rdata);
        if (rdata !== expected_register[lane][index]) begin
          fail($sformatf("lane %0d %s reads %h after the reset, expected %h", lane, CHECKED_NAME[index], rdata, expected_register[lane][index]));
          differing = {differing, $sformatf(" lane%0d.%s=%h", lane, CHECKED_NAME[index], rdata)};
        end
      end
    end
  endtask

  // Streams: one 8-byte file a beat, all bytes 0, so that only gear entry 0 is looked up
  task automatic send_files(int stream, int files);
    bit accepted;
    for (int file = 0; file < files; file++) begin
      @(negedge clk);
      s_tvalid[stream] = 1'b1;
      s_tdata[stream] = '0;
      s_tkeep[stream] = 8'hFF;
      s_tlast[stream] = 1'b1;
      do begin
        #0.05;
        accepted = s_tready[stream] === 1'b1;
        @(posedge clk);
        if (!accepted)
          @(negedge clk);
      end while (!accepted);
    end
    @(negedge clk);
    s_tvalid[stream] = 1'b0;
    s_tlast[stream] = 1'b0;
  endtask

  // Case values
  logic [31:0] write_value;
  logic [31:0] value_before;
  int gear_index;
  int neighbour_index;
  logic [63:0] gear_old;
  logic [63:0] neighbour_old;
  logic [31:0] stage_before;
  int stream;
  logic [11:0] access_offset;
  bit access_write;

  // Set bit 17 half of the time, which the lane ignores
  function automatic logic [31:0] size_value(int avoid);
    int value;
    do
      value = random.range(64, 131071);
    while (value == avoid);
    return 32'(value) | (32'(random.range(0, 1)) << 17);
  endfunction

  function automatic logic [31:0] nonzero_word();
    logic [31:0] value;
    do
      value = 32'(random.next());
    while (value == 32'd0);
    return value;
  endfunction

  // Set the registers that the access needs, with values unlike the reset values
  task automatic prepare();
    for (int lane = 0; lane < STREAMS; lane++)
      expect_reset_values(lane);
    access_write = 1'b1;
    case (access_name)
      "min_write": begin
        access_offset = MIN_SIZE;
        write_value = size_value(RESET_MIN);
      end
      "max_write": begin
        access_offset = MAX_SIZE;
        write_value = size_value(RESET_MAX);
      end
      "stage_write": begin
        access_offset = GEAR_STAGE;
        write_value = nonzero_word();
      end
      "min_read": begin
        access_offset = MIN_SIZE;
        access_write = 1'b0;
        value_before = size_value(RESET_MIN) & 32'h1_FFFF;
        ring_write(station_address(station, MIN_SIZE), value_before);
      end
      "gear_write": begin
        gear_index = random.range(8, 247);
        neighbour_index = gear_index + (random.chance(50) ? 1 : -1);
        access_offset = GEAR_BASE + 12'(gear_index);
        gear_old = {nonzero_word(), nonzero_word()};
        neighbour_old = {nonzero_word(), nonzero_word()};
        stage_before = nonzero_word();
        write_value = nonzero_word();
        ring_write(station_address(station, GEAR_STAGE), gear_old[31:0]);
        ring_write(station_address(station, GEAR_BASE + 12'(gear_index)), gear_old[63:32]);
        ring_write(station_address(station, GEAR_STAGE), neighbour_old[31:0]);
        ring_write(station_address(station, GEAR_BASE + 12'(neighbour_index)), neighbour_old[63:32]);
        ring_write(station_address(station, GEAR_STAGE), stage_before);
      end
      "counter_read": begin
        stream = random.range(0, STREAMS - 1);
        access_offset = CHUNKS + 12'(8 * stream);
        access_write = 1'b0;
        value_before = 32'(random.range(1, 5));
        send_files(stream, int'(value_before));
        clk_cycles(200);
        ring_expect(station_address(station, access_offset), value_before, $sformatf("CHUNKS[%0d] before the reset", stream));
      end
      default: $fatal(1, "BENCH FAIL: unknown access %s", access_name);
    endcase
    if (station != TOP_STATION)
      ring_write(station_address(station, GEAR_READ_SEL), 32'(random.range(1, 15)));
  endtask

  // Read the entry and its neighbour from every macro and half of each target lane
  task automatic read_entries(output logic [63:0] entry [STREAMS][8], output logic [63:0] neighbour [STREAMS][8]);
    logic [31:0] rdata;
    for (int select = 0; select < 16; select++) begin
      ring_write(station_address(station, GEAR_READ_SEL), 32'(select));
      for (int lane = 0; lane < STREAMS; lane++) begin
        if (!targets_lane(lane))
          continue;
        ring_read(station_address(lane, GEAR_BASE + 12'(gear_index)), rdata);
        entry[lane][select % 8][32 * (select / 8) +: 32] = rdata;
        ring_read(station_address(lane, GEAR_BASE + 12'(neighbour_index)), rdata);
        neighbour[lane][select % 8][32 * (select / 8) +: 32] = rdata;
      end
      for (int lane = 0; lane < STREAMS; lane++)
        if (targets_lane(lane))
          expected_register[lane][8] = 32'(select);
    end
  endtask

  // Name a gear entry against the values it may hold
  function automatic string entry_kind(logic [63:0] value, logic [63:0] new_value);
    if (value === gear_old)
      return "old";
    if (value === new_value)
      return "new";
    if (value === {write_value, 32'd0})
      return "{wdata,0}";
    return "other";
  endfunction

  // Check the gear entry and its neighbour; gives the entry's kind in every target lane
  task automatic check_entries(logic [63:0] new_value, bit old_allowed, output string state, output string kinds,
                               output bit all_new);
    logic [63:0] entry [STREAMS][8];
    logic [63:0] neighbour [STREAMS][8];
    string kind;
    string seen;
    read_entries(entry, neighbour);
    state = "";
    kinds = "";
    all_new = 1'b1;
    for (int lane = 0; lane < STREAMS; lane++) begin
      if (!targets_lane(lane))
        continue;
      kind = entry_kind(entry[lane][0], new_value);
      seen = kind == "other" ? $sformatf("%h", entry[lane][0]) : kind;
      for (int macro = 1; macro < 8; macro++)
        if (entry[lane][macro] !== entry[lane][0]) begin
          fail($sformatf("lane %0d entry %0d differs between macros: macro 1 %h, macro %0d %h",
                         lane, gear_index, entry[lane][0], macro + 1, entry[lane][macro]));
          kind = "mixed";
          seen = kind;
        end
      if (kind != "new")
        all_new = 1'b0;
      if (kind != "new" && !(kind == "old" && old_allowed) && kind != "mixed")
        fail($sformatf("lane %0d entry %0d holds %h, expected %s%h", lane, gear_index, entry[lane][0],
                       old_allowed ? $sformatf("%h or ", gear_old) : "", new_value));
      for (int macro = 0; macro < 8; macro++)
        if (neighbour[lane][macro] !== neighbour_old) begin
          fail($sformatf("lane %0d neighbour entry %0d in macro %0d holds %h, expected %h",
                         lane, neighbour_index, macro + 1, neighbour[lane][macro], neighbour_old));
          kind = {kind, " (neighbour changed)"};
          seen = {seen, " (neighbour changed)"};
          break;
        end
      state = {state, " ", seen};
      kinds = {kinds, " ", kind};
    end
  endtask

  // Count the outcomes of the run, with the range of falls that gave each
  int outcome_counts [string];
  real outcome_first [string];
  real outcome_last [string];

  function automatic void count_outcome(string category, real offset_ns);
    if (outcome_counts.exists(category)) begin
      outcome_counts[category] = outcome_counts[category] + 1;
      if (offset_ns < outcome_first[category])
        outcome_first[category] = offset_ns;
      if (offset_ns > outcome_last[category])
        outcome_last[category] = offset_ns;
    end else begin
      outcome_counts[category] = 1;
      outcome_first[category] = offset_ns;
      outcome_last[category] = offset_ns;
    end
  endfunction

  function automatic void close_case(string line);
    string verdict;
    case_count = case_count + 1;
    verdict = case_errors == 0 ? "pass" : "FAIL";
    $display("ring_reset: %s: %s: %s", case_label, line, verdict);
    if (case_errors != 0) begin
      failed_cases = failed_cases + 1;
      failed_lines.push_back({case_label, ": ", line});
    end
  endfunction

  // Judge the state after the reset: registers, gear entries and the answer
  // The outcome names the values seen, and the category drops them so that cases can be counted.
  task automatic judge(int result, logic [31:0] rdata, bit error_required, bit after_release,
                       output string outcome, output string category);
    string differing;
    string state;
    string kinds;
    bit all_new;
    logic [63:0] new_value;
    int index;

    outcome = "";
    category = "";
    if (result == RING_ERROR)
      error_answers = error_answers + 1;
    else
      clean_answers = clean_answers + 1;
    if (error_required && result != RING_ERROR)
      fail("answered without error, but the core domain was in reset when the access reached it");
    if (after_release && result != RING_OK)
      fail("offered after the release of rst_n, but answered with error");

    // A write offered after the release lands in the reset registers
    index = checked_index(access_offset);
    if (after_release && access_write && station != TOP_STATION && index >= 0)
      for (int lane = 0; lane < STREAMS; lane++)
        if (targets_lane(lane))
          expected_register[lane][index] = access_offset == MIN_SIZE || access_offset == MAX_SIZE ?
                                           write_value & 32'h1_FFFF : write_value;

    // Reads
    if (!access_write) begin
      if (after_release && access_name == "min_read")
        value_before = 32'(RESET_MIN);
      else if (after_release)
        value_before = 32'd0;
      if (result == RING_OK) begin
        outcome = $sformatf("read %h", rdata);
        category = rdata === value_before ? "read the right value" : "read a wrong value";
        if (rdata !== value_before)
          fail($sformatf("read answered without error returns %h, expected %h", rdata, value_before));
      end else begin
        outcome = "no data";
        category = outcome;
      end
    end

    // Registers of the target lanes
    if (station != TOP_STATION) begin
      if (access_name == "gear_write") begin
        new_value = after_release ? {write_value, 32'd0} : {write_value, stage_before};
        check_entries(new_value, !after_release, state, kinds, all_new);
        outcome = {"entry", state};
        category = {"entry", kinds};
        if (result == RING_OK && !all_new)
          fail("gear write answered without error, but the entry does not hold the new value");
      end
      check_registers(differing);
      if (differing != "") begin
        outcome = {outcome, outcome == "" ? "" : ", ", "registers", differing};
        category = {category, category == "" ? "" : ", ", "registers not as expected"};
      end else if (access_name != "gear_write" && access_write) begin
        outcome = after_release ? "written" : "no effect";
        category = outcome;
      end
    end else begin
      ring_expect(station_address(station, access_offset), 32'd0, $sformatf("CHUNKS[%0d] after the reset", stream));
    end
    category = $sformatf("error %0d, %s", result == RING_ERROR, category);
  endtask

  function automatic string station_text();
    if (station == TOP_STATION)
      return "top";
    if (station == ALL_LANES)
      return "broadcast";
    return $sformatf("lane%0d", station);
  endfunction

  // Offer the access just after a ring_clk edge and assert rst_n near the edge that takes it
  task automatic inflight_case(real planned_ns);
    realtime edge_time;
    realtime offer_at;
    realtime expected_take;
    int lead;
    real offset_ns;
    real rise_offset_ns;
    real answer_cycles;
    int result;
    logic [31:0] rdata;
    bit error_required;
    string outcome;
    string category;

    case_errors = 0;
    case_label = $sformatf("%s %s fall %0.3f ns", station_text(), access_name, planned_ns);
    prepare();
    ring_cycles(2);
    shift_ring_phase();

    // Offer just after the edge before the take edge, starting early enough for the fall
    @(posedge ring_clk);
    edge_time = $realtime;
    lead = 1;
    while (planned_ns < -lead * ring_period_ns)
      lead = lead + 1;
    expected_take = edge_time + lead * ring_period_ns;
    offer_at = expected_take - ring_period_ns + 0.001 * random.range(50, 250);
    fork
      core_reset_pulse(expected_take + planned_ns);
      begin
        #(offer_at - $realtime);
        ring_offer(access_write, station_address(station, access_offset), write_value);
        ring_collect(result, rdata);
      end
    join
    if (result == RING_TIMEOUT)
      give_up(station_address(station, access_offset));
    if (take_time < expected_take - 0.0005 || take_time > expected_take + 0.0005)
      fail($sformatf("request taken at %0.3f ns, expected at %0.3f ns", take_time, expected_take));

    // Fall, rise and response against the take edge
    offset_ns = fall_time - take_time;
    rise_offset_ns = rise_time - take_time;
    answer_cycles = (answer_time - take_time) / ring_period_ns;
    case_label = $sformatf("%s %s fall %0.3f ns", station_text(), access_name, offset_ns);
    error_required = (offset_ns <= 0.0 && rise_offset_ns > ring_period_ns) ||
                     (offset_ns > 0.0 && offset_ns <= EARLY_WINDOW_NS);

    // Check with the core domain well out of reset
    clk_cycles(8);
    ring_cycles(2);
    judge(result, rdata, error_required, 1'b0, outcome, category);
    count_outcome(category, offset_ns);
    close_case($sformatf("error %0d after %0.1f ring cycles, %s", result == RING_ERROR, answer_cycles, outcome));
  endtask

  // Assert rst_n with the ring idle, then offer the access soon after the release
  task automatic after_case(real delay_ns, int edges);
    realtime offer_at;
    int result;
    logic [31:0] rdata;
    string outcome;
    string category;
    string when;

    case_errors = 0;
    when = edges > 0 ? $sformatf("%0d ring edges", edges) : $sformatf("%0.1f ns", delay_ns);
    case_label = $sformatf("%s %s offered %s after the rise", station_text(), access_name, when);
    prepare();
    ring_cycles(2);
    shift_ring_phase();
    @(posedge ring_clk);
    core_reset_pulse($realtime + 0.001 * random.range(100, 9900));
    if (edges > 0) begin
      ring_cycles(edges);
      #(0.001 * random.range(50, 250));
    end else begin
      #(delay_ns);
    end
    offer_at = $realtime;
    ring_offer(access_write, station_address(station, access_offset), write_value);
    ring_collect(result, rdata);
    if (result == RING_TIMEOUT)
      give_up(station_address(station, access_offset));
    judge(result, rdata, 1'b0, 1'b1, outcome, category);
    count_outcome(category, offer_at - rise_time);
    close_case($sformatf("offered %0.3f ns after the rise, error %0d, %s", offer_at - rise_time, result == RING_ERROR, outcome));
  endtask

  // Time of an undisturbed access, to know where the late falls end
  task automatic measure_latency(output real latency_ns);
    int result;
    logic [31:0] rdata;
    case_label = $sformatf("%s %s undisturbed", station_text(), access_name);
    case_errors = 0;
    prepare();
    ring_access(access_write, station_address(station, access_offset), write_value, result, rdata);
    latency_ns = answer_time - take_time;
    if (result != RING_OK)
      fail("undisturbed access answered with error");
    $display("ring_reset: %s %s answers %0.0f ns after the take edge without a reset", station_text(), access_name, latency_ns);
    if (case_errors != 0)
      failed_lines.push_back({case_label, ": answered with error"});
  endtask

  // Sweep the fall from before the take edge to past the response
  task automatic run_inflight();
    real offset_ns;
    real from_ns;
    real to_ns;
    real late_ns;
    real latency_ns;
    real step;
    int late_cases;

    // Start at the earliest fall that still holds rst_n low one ring cycle after the take edge
    if (!$value$plusargs("from_ns=%f", from_ns))
      from_ns = ring_period_ns - hold_ns + 0.6;
    if (!$value$plusargs("to_ns=%f", to_ns))
      to_ns = EARLY_WINDOW_NS;
    if (!$value$plusargs("late_cases=%d", late_cases))
      late_cases = 24;
    measure_latency(latency_ns);
    if (!$value$plusargs("late_ns=%f", late_ns))
      late_ns = latency_ns + 2.0 * ring_period_ns;

    // Steps of 0.7 to 1.3 ns, clear of the clk period
    offset_ns = from_ns;
    while (offset_ns <= to_ns) begin
      inflight_case(offset_ns);
      do
        step = 0.001 * random.range(700, 1300);
      while (step > clk_period_ns - 0.02 && step < clk_period_ns + 0.02);
      offset_ns = offset_ns + step;
    end

    // Later falls, recorded and held to the rules on effects
    if (late_cases > 0) begin
      step = (late_ns - to_ns) / late_cases;
      offset_ns = to_ns + step * 0.001 * random.range(300, 1000);
      while (offset_ns <= late_ns) begin
        inflight_case(offset_ns);
        offset_ns = offset_ns + step * 0.001 * random.range(700, 1300);
      end
    end
  endtask

  task automatic run_after();
    real delays [4] = '{0.2, 1.0, 3.0, 7.0};
    foreach (delays[index])
      after_case(delays[index], 0);
    for (int edges = 1; edges <= 3; edges++)
      after_case(0.0, edges);
  endtask

  // Print the run's outcomes and its failing cases
  function automatic void summary();
    $display("ring_reset: %s %s %s: %0d cases, %0d passed, %0d failed; %0d answered with error, %0d without",
             test_name, station_text(), access_name, case_count, case_count - failed_cases, failed_cases,
             error_answers, clean_answers);
    foreach (outcome_counts[category])
      $display("ring_reset:   %4d x %s, %s %0.3f to %0.3f ns", outcome_counts[category], category,
               test_name == "after" ? "offered after the rise" : "fall", outcome_first[category], outcome_last[category]);
    foreach (failed_lines[index])
      $display("ring_reset: failed: %s", failed_lines[index]);
  endfunction

  // Power up under both resets, each held past its minimum
  task automatic power_up();
    logic [31:0] info;
    realtime core_length;
    realtime ring_length;
    core_length = CORE_RESET_CLK * clk_period_ns > CORE_RESET_RING * ring_period_ns ?
                  CORE_RESET_CLK * clk_period_ns : CORE_RESET_RING * ring_period_ns;
    ring_length = RING_RESET_RING * ring_period_ns > RING_RESET_CLK * clk_period_ns ?
                  RING_RESET_RING * ring_period_ns : RING_RESET_CLK * clk_period_ns;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #((core_length > ring_length ? core_length : ring_length) + 2.0 * ring_period_ns);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    clk_cycles(10);
    ring_cycles(6);
    checks_on = 1'b1;

    // Take HASH_WIDTH for the masks, and give entry 0 a value for the stream traffic
    ring_read(station_address(TOP_STATION, INFO), info);
    hash_width = int'(info[7:0]);
    if (hash_width < 48 || hash_width > 64) begin
      fail($sformatf("INFO gives HASH_WIDTH %0d", hash_width));
      hash_width = 64;
    end
    ring_write(station_address(ALL_LANES, GEAR_STAGE), 32'h0F1E_2D3C);
    ring_write(station_address(ALL_LANES, GEAR_BASE), 32'h4B5A_6978);
  endtask

  // Main sequence
  initial begin : main
    int watchdog_us;

    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.889;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "inflight";
    if (!$value$plusargs("station=%s", station_name))
      station_name = "lane0";
    if (!$value$plusargs("access=%s", access_name))
      access_name = "max_write";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("hold_ns=%f", hold_ns))
      hold_ns = 57.6;
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      watchdog_us = 20000;
    random = new(seed, 31);
    ring_phase_ns = 0.101 + 0.001 * random.range(0, 9000);
    for (int s = 0; s < STREAMS; s++) begin
      s_tdata[s] = '0;
      s_tkeep[s] = '0;
    end

    // Station and access
    case (station_name)
      "top": station = TOP_STATION;
      "broadcast": station = ALL_LANES;
      "lane0", "lane1", "lane2", "lane3": station = station_name.substr(4, 4).atoi();
      default: $fatal(1, "BENCH FAIL: unknown station %s", station_name);
    endcase
    if ((station == TOP_STATION) != (access_name == "counter_read") ||
        (station == ALL_LANES && access_name == "min_read"))
      $fatal(1, "BENCH FAIL: access %s cannot go to station %s", access_name, station_name);
    $display("ring_reset: test %s, %s %s, seed %0d, clk %0.3f ns, ring_clk %0.1f ns from %0.3f ns, rst_n held %0.1f ns",
             test_name, station_name, access_name, seed, clk_period_ns, ring_period_ns, ring_phase_ns, hold_ns);

    // Stop a run that hangs
    fork
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL: watchdog after %0d us", watchdog_us);
        summary();
        $fatal(1, "BENCH FAIL: watchdog");
      end
    join_none

    power_up();
    case (test_name)
      "inflight": run_inflight();
      "after": run_after();
      default: $fatal(1, "BENCH FAIL: unknown test %s", test_name);
    endcase

    summary();
    $display("ring_reset: %0.1f us simulated", $realtime / 1000.0);
    if (error_count == 0 && case_count > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL: %0d of %0d cases failed, %0d errors", failed_cases, case_count, error_count);
    end
  end

endmodule
