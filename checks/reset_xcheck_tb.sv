// Four-state reset check of the control outputs

`timescale 1ps/1ps

module reset_xcheck_tb;

    localparam int CLK_HIGH_PS = 444;
    localparam int CLK_LOW_PS = 445;
    localparam int RING_HALF_PS = 5000;
    localparam int CORE_RESET_CLK = 64;
    localparam int CORE_RESET_RING = 4;
    localparam int RING_RESET_RING = 8;
    localparam int RING_RESET_CLK = 16;
    // The resets take effect through two synchroniser stages, so the outputs are judged from
    // the third rising edge of their clock after assertion.
    localparam int SETTLE_EDGES = 3;
    localparam int RESPONSE_TIMEOUT = 200;

    // Ports, every input known from time 0
    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic [63:0] s_tdata [4] = '{64'h0, 64'h0, 64'h0, 64'h0};
    logic [7:0]  s_tkeep [4] = '{8'hFF, 8'hFF, 8'hFF, 8'hFF};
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
    logic        mbist_mode = 1'b0;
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
    always begin
        #CLK_LOW_PS clk = 1'b1;
        #CLK_HIGH_PS clk = 1'b0;
    end

    always begin
        #RING_HALF_PS ring_clk = 1'b1;
        #RING_HALF_PS ring_clk = 1'b0;
    end

    // Control outputs, core ones first
    localparam int OUTPUTS = 8;
    localparam int CORE_OUTPUTS = 5;
    localparam string OUTPUT_NAME [OUTPUTS] = '{"s0_axis_tready", "s1_axis_tready", "s2_axis_tready", "s3_axis_tready",
                                                "m_axis_tvalid", "ring_req_ready", "ring_rsp_valid", "ring_rsp_error"};
    wire [OUTPUTS-1:0] outputs = {ring_rsp_error, ring_rsp_valid, ring_req_ready, m_axis_tvalid, s_tready};

    int  samples [OUTPUTS];
    int  unknown [OUTPUTS];
    time first_unknown [OUTPUTS];
    int  clk_edges = 0;
    int  ring_edges = 0;
    bit  watching = 1'b1;
    int  data_samples = 0;
    int  data_unknown = 0;

    // Sample one output, counting an unknown or floating value
    function automatic void sample(int index);
        samples[index]++;
        if ($isunknown(outputs[index])) begin
            if (unknown[index] == 0) first_unknown[index] = $time;
            unknown[index]++;
        end
    endfunction

    // Sample at both edges of each output's clock from its third rising edge on
    // A rising edge sees the value from before it, so sampling there starts one edge later.
    always @(clk) begin
        if (watching) begin
            if (clk) clk_edges++;
            if (clk_edges > SETTLE_EDGES || (!clk && clk_edges == SETTLE_EDGES)) begin
                for (int index = 0; index < CORE_OUTPUTS; index++) sample(index);
            end
        end
    end

    always @(ring_clk) begin
        if (watching) begin
            if (ring_clk) ring_edges++;
            if (ring_edges > SETTLE_EDGES || (!ring_clk && ring_edges == SETTLE_EDGES)) begin
                for (int index = CORE_OUTPUTS; index < OUTPUTS; index++) sample(index);
            end
        end
    end

    // Data must be known whenever its valid is high
    always @(posedge clk) begin
        if (watching && m_axis_tvalid === 1'b1) begin
            data_samples++;
            if ($isunknown(m_axis_tdata)) data_unknown++;
        end
    end

    always @(posedge ring_clk) begin
        if (watching && ring_rsp_valid === 1'b1) begin
            data_samples++;
            if ($isunknown(ring_rsp_rdata)) data_unknown++;
        end
    end

    // Results
    int passed = 0;
    int failed = 0;

    function automatic void judge(string name, bit ok, string detail);
        if (ok) begin
            passed++;
            $display("PASS %s: %s", name, detail);
        end else begin
            failed++;
            $display("FAIL %s: %s", name, detail);
        end
    endfunction

    function automatic void finish();
        $display("reset_xcheck: %0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "reset_xcheck failed");
        $finish;
    endfunction

    // Read a register through the ring
    task automatic ring_read(input logic [15:0] address, output logic [31:0] data, output logic error, output bit answered);
        int waited = 0;
        @(negedge ring_clk);
        ring_req_valid = 1'b1;
        ring_req_addr = address;
        do begin
            @(posedge ring_clk);
            waited++;
        end while (ring_req_ready !== 1'b1 && waited < RESPONSE_TIMEOUT);
        @(negedge ring_clk);
        ring_req_valid = 1'b0;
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

    initial begin
        logic [31:0] data;
        logic error;
        bit answered;

        $display("reset_xcheck: both resets asserted from time 0 in func mode, every input known");

        // Hold each reset for its minimum length, then release it
        fork
            begin
                fork
                    repeat (CORE_RESET_CLK) @(posedge clk);
                    repeat (CORE_RESET_RING) @(posedge ring_clk);
                join
                @(negedge clk);
                rst_n = 1'b1;
                $display("reset_xcheck: rst_n released at %0t ps after %0d clk edges", $time, clk_edges);
            end
            begin
                fork
                    repeat (RING_RESET_RING) @(posedge ring_clk);
                    repeat (RING_RESET_CLK) @(posedge clk);
                join
                @(negedge ring_clk);
                ring_rst_n = 1'b1;
                $display("reset_xcheck: ring_rst_n released at %0t ps after %0d ring_clk edges", $time, ring_edges);
            end
        join

        // Run on with a lane and a top register read
        ring_read(16'h1000, data, error, answered);
        judge("lane_read", answered && data === 32'd2048 && error === 1'b0,
              $sformatf("lane 0 MIN_SIZE read 0x%h, error %b", data, error));
        ring_read(16'h0002, data, error, answered);
        judge("top_read", answered && data === 32'd0 && error === 1'b0,
              $sformatf("BIST_STATUS read 0x%h, error %b", data, error));
        repeat (64) @(posedge clk);
        watching = 1'b0;
        $display("reset_xcheck: stopped at %0t ps after %0d clk and %0d ring_clk edges", $time, clk_edges, ring_edges);

        for (int index = 0; index < OUTPUTS; index++) begin
            judge(OUTPUT_NAME[index], samples[index] > 0 && unknown[index] == 0,
                  unknown[index] == 0 ? $sformatf("known at all %0d samples", samples[index])
                                      : $sformatf("unknown at %0d of %0d samples, first at %0t ps",
                                                  unknown[index], samples[index], first_unknown[index]));
        end
        judge("data_while_valid", data_unknown == 0,
              $sformatf("m_axis_tdata or ring_rsp_rdata unknown at %0d of %0d valid cycles", data_unknown, data_samples));
        finish();
    end

    // Stop a run that hangs
    initial begin
        #20_000_000;
        $display("ERROR: time-out at %0t ps", $time);
        failed++;
        finish();
    end

endmodule
