// Gate-level memory BIST testbench

`timescale 1ps/1ps

module bist_gl_tb;

    localparam int CLK_HIGH_PS = 444;
    localparam int CLK_LOW_PS = 445;
    localparam int RING_HALF_PS = 5000;
    localparam int CORE_RESET_CLK = 64;
    localparam int CORE_RESET_RING = 4;
    localparam int RING_RESET_RING = 8;
    localparam int RING_RESET_CLK = 16;
    localparam int RESPONSE_TIMEOUT = 200;
    localparam int MARCH_CYCLES = 2560;
    localparam int CYCLE_LIMIT = 4000;
    localparam int MACROS = 36;

    localparam logic [15:0] INFO = 16'h0000;
    localparam logic [15:0] BIST_CTRL = 16'h0001;
    localparam logic [15:0] BIST_STATUS = 16'h0002;
    localparam logic [15:0] BIST_FAIL_LO = 16'h0003;
    localparam logic [15:0] BIST_FAIL_HI = 16'h0004;
    localparam logic [15:0] BIST_CYCLES = 16'h0005;

    // Ports
    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic [63:0] s_tdata [4];
    logic [7:0]  s_tkeep [4];
    logic [3:0]  s_tlast = '0;
    logic [3:0]  s_tvalid = '0;
    wire  [3:0]  s_tready;
    wire  [63:0] m_axis_tdata;
    wire         m_axis_tvalid;
    logic        m_axis_tready = 1'b1;
    logic        ring_req_valid = 1'b0;
    logic        ring_req_write = 1'b0;
    logic [15:0] ring_req_addr = '0;
    logic [31:0] ring_req_wdata = '0;
    wire         ring_req_ready;
    wire         ring_rsp_valid;
    wire  [31:0] ring_rsp_rdata;
    wire         ring_rsp_error;
    logic        test_mode = 1'b0;
    logic        mbist_mode = 1'b1;
    logic        scan_en = 1'b0;
    logic [47:0] scan_in = '0;
    wire  [47:0] scan_out;

    chk_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .s0_axis_tdata  (s_tdata[0]),
        .s0_axis_tkeep  (s_tkeep[0]),
        .s0_axis_tlast  (s_tlast[0]),
        .s0_axis_tvalid (s_tvalid[0]),
        .s0_axis_tready (s_tready[0]),
        .s1_axis_tdata  (s_tdata[1]),
        .s1_axis_tkeep  (s_tkeep[1]),
        .s1_axis_tlast  (s_tlast[1]),
        .s1_axis_tvalid (s_tvalid[1]),
        .s1_axis_tready (s_tready[1]),
        .s2_axis_tdata  (s_tdata[2]),
        .s2_axis_tkeep  (s_tkeep[2]),
        .s2_axis_tlast  (s_tlast[2]),
        .s2_axis_tvalid (s_tvalid[2]),
        .s2_axis_tready (s_tready[2]),
        .s3_axis_tdata  (s_tdata[3]),
        .s3_axis_tkeep  (s_tkeep[3]),
        .s3_axis_tlast  (s_tlast[3]),
        .s3_axis_tvalid (s_tvalid[3]),
        .s3_axis_tready (s_tready[3]),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_req_valid (ring_req_valid),
        .ring_req_write (ring_req_write),
        .ring_req_addr  (ring_req_addr),
        .ring_req_wdata (ring_req_wdata),
        .ring_req_ready (ring_req_ready),
        .ring_rsp_valid (ring_rsp_valid),
        .ring_rsp_rdata (ring_rsp_rdata),
        .ring_rsp_error (ring_rsp_error),
        .test_mode      (test_mode),
        .mbist_mode     (mbist_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Clocks
    always #(CLK_LOW_PS) begin
        clk = 1'b1;
        #(CLK_HIGH_PS) clk = 1'b0;
    end

    always #(RING_HALF_PS) ring_clk = ~ring_clk;

    // Results
    string name = "bist_gl";
    int passed = 0;
    int failed = 0;

    function automatic void judge(string check, bit ok, string detail, bit quiet = 1'b0);
        if (ok) passed++;
        else failed++;
        if (!ok || !quiet) $display("%s: %s %s: %s", name, ok ? "PASS" : "FAIL", check, detail);
    endfunction

    function automatic void finish();
        $display("%s: %0d passed, %0d failed", name, passed, failed);
        if (failed != 0) $fatal(1, "%s failed", name);
        $finish;
    endfunction

    // Lane handshake with the top's sequencer
    // These are the lane partition's own ports, so their names survive every netlist.
    wire [3:0] lane_start = {dut.u_lane3.bist_start, dut.u_lane2.bist_start, dut.u_lane1.bist_start, dut.u_lane0.bist_start};
    wire [3:0] lane_done = {dut.u_lane3.bist_done, dut.u_lane2.bist_done, dut.u_lane1.bist_done, dut.u_lane0.bist_done};
    wire [35:0] lane_fail = {dut.u_lane3.bist_fail, dut.u_lane2.bist_fail, dut.u_lane1.bist_fail, dut.u_lane0.bist_fail};

    // Count clk edges, and note each lane's start and its done after it
    int core_cycle = 0;
    int start_cycle [4] = '{-1, -1, -1, -1};
    int done_cycle [4] = '{-1, -1, -1, -1};
    int refused_beats = 0;
    int stray_descriptors = 0;
    bit watch_ports = 1'b0;

    always @(posedge clk) begin
        core_cycle++;
        for (int lane = 0; lane < 4; lane++) begin
            if (lane_start[lane] === 1'b1 && start_cycle[lane] < 0) start_cycle[lane] = core_cycle;
            if (start_cycle[lane] >= 0 && core_cycle > start_cycle[lane] && done_cycle[lane] < 0 && lane_done[lane] === 1'b1)
                done_cycle[lane] = core_cycle;
        end
        if (watch_ports) begin
            for (int stream = 0; stream < 4; stream++) begin
                if (s_tready[stream] !== 1'b0) begin
                    refused_beats++;
                    if (refused_beats <= 4) $display("%s: ERROR at %0t ps: s%0d_axis_tready is %b in BIST", name, $time, stream, s_tready[stream]);
                end
            end
            if (m_axis_tvalid !== 1'b0) begin
                stray_descriptors++;
                if (stray_descriptors <= 4) $display("%s: ERROR at %0t ps: m_axis_tvalid is %b in BIST", name, $time, m_axis_tvalid);
            end
        end
    end

    // Make one ring access and wait for its response
    task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                               output logic [31:0] data, output logic error, output bit answered);
        int waited = 0;
        @(negedge ring_clk);
        ring_req_valid = 1'b1;
        ring_req_write = write;
        ring_req_addr = address;
        ring_req_wdata = wdata;
        do begin
            @(posedge ring_clk);
            waited++;
        end while (ring_req_ready !== 1'b1 && waited < RESPONSE_TIMEOUT);
        @(negedge ring_clk);
        ring_req_valid = 1'b0;
        ring_req_write = 1'b0;
        answered = 1'b0;
        data = 'x;
        error = 1'bx;
        while (!answered && waited < RESPONSE_TIMEOUT) begin
            @(posedge ring_clk);
            waited++;
            if (ring_rsp_valid === 1'b1) begin
                answered = 1'b1;
                data = ring_rsp_rdata;
                error = ring_rsp_error;
            end
        end
    endtask

    // Read a register that must answer without error
    task automatic read_register(string register, logic [15:0] address, output logic [31:0] data);
        logic error;
        bit answered;
        ring_access(1'b0, address, '0, data, error, answered);
        if (!answered || error !== 1'b0) begin
            judge($sformatf("read_%s", register), 1'b0,
                  answered ? $sformatf("error %b, data 0x%h", error, data) : "no response");
            data = 'x;
        end
    endtask

    // Names of the macros in fail bit order
    function automatic string macro_name(int bit_index);
        int macro = bit_index % 9;
        return $sformatf("lane%0d_%s", bit_index / 9, macro == 8 ? "fifo" : $sformatf("gear%0d", macro + 1));
    endfunction

    string fault = "";
    int fault_bit = 0;
    int expect_bit = -1;
    logic [35:0] expected = '0;
    logic [31:0] info;
    logic [31:0] status;
    logic [31:0] fail_low;
    logic [31:0] fail_high;
    logic [31:0] cycles;
    logic [35:0] fail_bits;
    logic [31:0] unused;
    logic error;
    bit answered;
    int polls;
    int start_at;
    int first_start;
    int last_done;

    initial begin
        for (int stream = 0; stream < 4; stream++) begin
            s_tdata[stream] = '0;
            s_tkeep[stream] = 8'hFF;
        end

        // Read the run's fault and the fail bit it must set
        void'($value$plusargs("name=%s", name));
        void'($value$plusargs("mem_fault=%s", fault));
        void'($value$plusargs("mem_fault_bit=%d", fault_bit));
        void'($value$plusargs("expect_fail=%d", expect_bit));
        if ((fault != "") != (expect_bit >= 0)) $fatal(1, "%s: a fault needs +expect_fail, and +expect_fail a fault", name);
        if (expect_bit >= MACROS) $fatal(1, "%s: fail bit %0d does not exist", name, expect_bit);
        if (expect_bit >= 0) expected[expect_bit] = 1'b1;
        if (fault == "") $display("%s: no fault, every fail bit must stay clear", name);
        else $display("%s: read bit %0d of %s stuck at 1, only fail bit %0d (%s) may be set", name, fault_bit, fault, expect_bit, macro_name(expect_bit));

        // Enter BIST mode under both resets and hold each for its minimum length
        $display("%s: resets asserted with mbist_mode 1, test_mode 0, scan_en 0, clk at %0d ps", name, CLK_HIGH_PS + CLK_LOW_PS);
        fork
            begin
                fork
                    repeat (CORE_RESET_CLK) @(posedge clk);
                    repeat (CORE_RESET_RING) @(posedge ring_clk);
                join
                @(negedge clk);
                rst_n = 1'b1;
            end
            begin
                fork
                    repeat (RING_RESET_RING) @(posedge ring_clk);
                    repeat (RING_RESET_CLK) @(posedge clk);
                join
                @(negedge ring_clk);
                ring_rst_n = 1'b1;
            end
        join
        $display("%s: resets released at %0t ps", name, $time);

        // Offer a beat on every stream, which no lane may take in BIST
        repeat (8) @(posedge clk);
        @(negedge clk);
        s_tvalid = '1;
        watch_ports = 1'b1;

        read_register("INFO", INFO, info);
        judge("info", info[15:8] === 8'd4, $sformatf("INFO 0x%h, %0d lanes", info, info[15:8]));
        read_register("BIST_STATUS", BIST_STATUS, status);
        judge("status_idle", status === 32'd0, $sformatf("BIST_STATUS 0x%h before the start", status));

        // Start March C- on all 36 macros
        start_at = core_cycle;
        ring_access(1'b1, BIST_CTRL, 32'd1, unused, error, answered);
        judge("start", answered && error === 1'b0, answered ? $sformatf("BIST_CTRL write, error %b", error) : "no response");
        $display("%s: BIST started at %0t ps", name, $time);
        read_register("BIST_STATUS", BIST_STATUS, status);
        judge("status_busy", status === 32'd2, $sformatf("BIST_STATUS 0x%h while BIST runs", status));
        ring_access(1'b1, BIST_CTRL, 32'd1, unused, error, answered);
        judge("start_refused", answered && error === 1'b1, answered ? $sformatf("second BIST_CTRL write, error %b", error) : "no response");

        // Poll until done, for at most twice the cycle limit
        polls = 0;
        do begin
            read_register("BIST_STATUS", BIST_STATUS, status);
            polls++;
            $display("%s: poll %0d at clk cycle %0d: BIST_STATUS 0x%h, lanes done %b", name, polls, core_cycle - start_at, status, lane_done);
        end while (status[0] !== 1'b1 && core_cycle - start_at < 2 * CYCLE_LIMIT);
        judge("done", status[0] === 1'b1 && status[1] === 1'b0,
              $sformatf("BIST_STATUS 0x%h after %0d polls, %0d clk cycles after the start write", status, polls, core_cycle - start_at));

        // Read every fail bit through the ring
        read_register("BIST_FAIL_LO", BIST_FAIL_LO, fail_low);
        read_register("BIST_FAIL_HI", BIST_FAIL_HI, fail_high);
        read_register("BIST_CYCLES", BIST_CYCLES, cycles);
        fail_bits = {fail_high[3:0], fail_low};
        $display("%s: BIST_FAIL_HI 0x%h, BIST_FAIL_LO 0x%h, lane ports %b_%b_%b_%b", name, fail_high, fail_low,
                 lane_fail[35:27], lane_fail[26:18], lane_fail[17:9], lane_fail[8:0]);

        // Judge each bit, one line a lane
        for (int lane = 0; lane < 4; lane++) begin
            automatic string line = "";
            for (int macro = 0; macro < 9; macro++) begin
                automatic int index = 9 * lane + macro;
                automatic string result = fail_bits[index] === 1'b1 ? "fail" : fail_bits[index] === 1'b0 ? "pass" : "unknown";
                judge($sformatf("bit%0d_%s", index, macro_name(index)), fail_bits[index] === expected[index],
                      $sformatf("%s, expected %s", result, expected[index] ? "fail" : "pass"), 1'b1);
                line = {line, $sformatf(" %s %s", macro == 8 ? "fifo" : $sformatf("gear%0d", macro + 1), result)};
            end
            $display("%s: lane %0d, fail bits %0d to %0d:%s", name, lane, 9 * lane, 9 * lane + 8, line);
        end
        judge("fail_high_unused", fail_high[31:4] === '0, $sformatf("BIST_FAIL_HI 0x%h", fail_high));
        judge("status_fail", status[2] === (expected != '0), $sformatf("BIST_STATUS 0x%h", status));

        // Count the cycles at the lane ports too
        // The sequencer counts every edge from the lanes' start to the edge that sees the last
        // done, so both counts must agree exactly.
        first_start = start_cycle[0];
        last_done = done_cycle[0];
        for (int lane = 1; lane < 4; lane++) begin
            if (start_cycle[lane] < first_start) first_start = start_cycle[lane];
            if (done_cycle[lane] > last_done) last_done = done_cycle[lane];
        end
        $display("%s: lanes started at clk cycles %0d %0d %0d %0d, done at %0d %0d %0d %0d", name,
                 start_cycle[0], start_cycle[1], start_cycle[2], start_cycle[3],
                 done_cycle[0], done_cycle[1], done_cycle[2], done_cycle[3]);
        judge("lanes_done", first_start >= 0 && done_cycle[0] >= 0 && done_cycle[1] >= 0 && done_cycle[2] >= 0 && done_cycle[3] >= 0,
              "every lane saw bist_start and raised bist_done after it");
        judge("cycles", cycles >= MARCH_CYCLES && cycles <= CYCLE_LIMIT && cycles == last_done - first_start,
              $sformatf("BIST_CYCLES %0d, limit %0d, %0d clk cycles from bist_start to the last bist_done at the lane ports",
                        cycles, CYCLE_LIMIT, last_done - first_start));
        judge("ports", refused_beats == 0 && stray_descriptors == 0,
              $sformatf("%0d edges with tready not low, %0d with m_axis_tvalid not low", refused_beats, stray_descriptors));
        $display("%s: RESULT fail bits 0x%h, expected 0x%h, BIST_CYCLES %0d, %0d at the lane ports", name,
                 fail_bits, expected, cycles, last_done - first_start);
        finish();
    end

    // Stop a run that hangs
    initial begin
        #20_000_000;
        $display("%s: ERROR: time-out at %0t ps", name, $time);
        failed++;
        finish();
    end

endmodule
