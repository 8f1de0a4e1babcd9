// March C- engine for the lane memories

module chk_lane_bist (
    input          clk,
    input          rst_n,
    input          test_mode,
    input          mbist_mode,
    input          start,
    input  [511:0] gear_capture,
    input  [63:0]  fifo_capture,
    output         gear_ce,
    output         gear_we,
    output [7:0]   gear_addr,
    output [63:0]  gear_wdata,
    output         fifo_ren,
    output         fifo_wen,
    output [6:0]   fifo_addr,
    output [63:0]  fifo_wdata,
    output         done,
    output [8:0]   fail
);

    localparam LAST_ELEMENT = 3'd5;
    localparam FINISH = 3'd6;

    reg       busy;
    reg       done_q;
    reg [8:0] fail_q;
    reg [2:0] element;
    reg [7:0] address;
    reg       second;
    reg       drive_read;
    reg       drive_write;
    reg       drive_bit;
    reg [7:0] drive_address;
    reg       check_1;
    reg       check_2;
    reg       expect_1;
    reg       expect_2;
    reg       fifo_check_1;
    reg       fifo_check_2;

    // Run the engine clock in BIST, while busy and in reset
    wire bist_clk;

    chk_clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (mbist_mode | busy | ~rst_n),
        .test_enable(test_mode),
        .gated_clk  (bist_clk)
    );

    // Elements: w0 | up r0,w1 | up r1,w0 | down r0,w1 | down r1,w0 | r0
    wire two_ops = (element >= 3'd1) & (element <= 3'd4);
    wire down = (element == 3'd3) | (element == 3'd4);
    wire op_read = (element == LAST_ELEMENT) | (two_ops & ~second);
    wire op_write = (element == 3'd0) | (two_ops & second);
    wire op_bit = second ^ ((element == 3'd2) | (element == 3'd4));
    wire address_done = ~two_ops | second;
    wire address_end = down ? (address == 8'd0) : (address == 8'd255);
    wire next_down = (element == 3'd2) | (element == 3'd3);
    wire running = busy & (element <= LAST_ELEMENT);

    // Step through the elements
    always @(posedge bist_clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done_q <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
            done_q <= 1'b0;
        end else if (busy && element == FINISH && !drive_read && !check_1 && !check_2) begin
            busy <= 1'b0;
            done_q <= 1'b1;
        end

        if (start) begin
            element <= 3'd0;
            address <= 8'd0;
            second <= 1'b0;
        end else if (running) begin
            if (!address_done) begin
                second <= 1'b1;
            end else if (address_end) begin
                second <= 1'b0;
                element <= element + 3'd1;
                address <= next_down ? 8'd255 : 8'd0;
            end else begin
                second <= 1'b0;
                address <= down ? address - 8'd1 : address + 8'd1;
            end
        end
    end

    // Drive the collars, and compare two cycles later at the capture registers
    always @(posedge bist_clk) begin
        if (!rst_n) begin
            drive_read <= 1'b0;
            drive_write <= 1'b0;
            check_1 <= 1'b0;
            check_2 <= 1'b0;
        end else begin
            drive_read <= running & op_read;
            drive_write <= running & op_write;
            check_1 <= drive_read;
            check_2 <= check_1;
        end

        drive_bit <= op_bit;
        drive_address <= address;
        expect_1 <= drive_bit;
        expect_2 <= expect_1;
        fifo_check_1 <= ~drive_address[7];
        fifo_check_2 <= fifo_check_1;
    end

    // Record failing memories
    wire [8:0] mismatch;

    genvar m;
    generate
        for (m = 0; m < 8; m = m + 1) begin : g_gear
            assign mismatch[m] = |(gear_capture[64*m+63:64*m] ^ {64{expect_2}});
        end
    endgenerate

    assign mismatch[8] = fifo_check_2 & (|(fifo_capture ^ {64{expect_2}}));

    always @(posedge bist_clk) begin
        if (!rst_n || start) begin
            fail_q <= 9'd0;
        end else if (check_2) begin
            fail_q <= fail_q | mismatch;
        end
    end

    // The FIFO holds the lower 128 addresses
    assign gear_ce = drive_read | drive_write;
    assign gear_we = drive_write;
    assign gear_addr = drive_address;
    assign gear_wdata = {64{drive_bit}};
    assign fifo_ren = drive_read & ~drive_address[7];
    assign fifo_wen = drive_write & ~drive_address[7];
    assign fifo_addr = drive_address[6:0];
    assign fifo_wdata = {64{drive_bit}};

    assign done = done_q;
    assign fail = fail_q;

endmodule
