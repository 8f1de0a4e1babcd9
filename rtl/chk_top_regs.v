// Top register block

`include "chk_params.vh"

module chk_top_regs (
    input              clk,
    input              scan_en,
    input              rst_n,
    input              mbist_mode,
    input              core_req,
    input              core_write,
    input      [11:0]  core_addr,
    // Only BIST_CTRL uses write data, and only its bit 0
    /* verilator lint_off UNUSEDSIGNAL */
    input      [31:0]  core_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         core_done,
    output reg [31:0]  core_rdata,
    output reg         core_error,
    input      [191:0] bytes,
    input      [127:0] chunks,
    input      [127:0] forced,
    input      [127:0] files,
    output     [3:0]   counter_clear,
    input              bist_busy,
    input              bist_done,
    input      [35:0]  bist_fail,
    input      [15:0]  bist_cycles,
    output             bist_start
);

    localparam [7:0] HASH_WIDTH = `CHK_HASH_WIDTH;
    localparam [7:0] LANE_COUNT = 8'd4;

    // Make the access one edge after the request
    // Counters lag their events by one edge, so the access edge reads them as of the request edge.
    reg access;
    always @(posedge clk) begin
        if (!rst_n)
            access <= 1'b0;
        else
            access <= core_req;
    end

    // Decode the offset
    wire       counter_space = core_addr[11:6] == 6'd0 && (core_addr[5:4] == 2'b01 || core_addr[5:4] == 2'b10);
    wire [1:0] stream = {core_addr[5], core_addr[3]};
    wire       bytes_low = counter_space && core_addr[2:0] == 3'd0;
    wire       bist_control = core_addr == 12'h001 && core_wdata[0];
    wire       bist_allowed = mbist_mode & ~bist_busy;

    assign counter_clear = {4{access & core_write & bytes_low}} & (4'b0001 << stream);
    assign bist_start = access & core_write & bist_control & bist_allowed;

    // Keep the high bytes of the last BYTES_LO read
    // The gate opens for a read of any stream's BYTES_LO and for the reset.
    reg [63:0] bytes_high;
    integer    index;
    wire       bytes_high_clk;

    chk_clock_gate u_bytes_high_gate (
        .clk        (clk),
        .enable     ((access & ~core_write & bytes_low) | ~rst_n),
        .test_enable(scan_en),
        .gated_clk  (bytes_high_clk)
    );

    always @(posedge bytes_high_clk) begin
        for (index = 0; index < 4; index = index + 1) begin
            if (!rst_n)
                bytes_high[16 * index +: 16] <= 16'd0;
            else if (access && !core_write && bytes_low && stream == index[1:0])
                bytes_high[16 * index +: 16] <= bytes[48 * index + 32 +: 16];
        end
    end

    // Select the read data
    reg [31:0] read_data;
    always @* begin
        read_data = 32'd0;
        if (counter_space) begin
            case (core_addr[2:0])
                3'd0: read_data = bytes[48 * stream +: 32];
                3'd1: read_data = {16'd0, bytes_high[16 * stream +: 16]};
                3'd2: read_data = chunks[32 * stream +: 32];
                3'd3: read_data = forced[32 * stream +: 32];
                3'd4: read_data = files[32 * stream +: 32];
                default: read_data = 32'd0;
            endcase
        end else begin
            case (core_addr)
                12'h000: read_data = {16'd0, LANE_COUNT, HASH_WIDTH};
                12'h002: read_data = {29'd0, |bist_fail, bist_busy, bist_done};
                12'h003: read_data = bist_fail[31:0];
                12'h004: read_data = {28'd0, bist_fail[35:32]};
                12'h005: read_data = {16'd0, bist_cycles};
                default: read_data = 32'd0;
            endcase
        end
    end

    // Answer with done, data and error
    // The error loads only at the access, when the synchronised request shows the frame held
    always @(posedge clk) begin
        if (!rst_n)
            core_done <= 1'b0;
        else
            core_done <= access;
        core_rdata <= core_write ? 32'd0 : read_data;
        if (access)
            core_error <= core_write & bist_control & ~bist_allowed;
    end

endmodule
