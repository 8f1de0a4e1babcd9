// Lane registers

module chk_lane_regs #(
    parameter HASH_WIDTH = 64
) (
    input                   clk,
    input                   scan_en,
    input                   rst_n,
    input                   core_req,
    input                   core_write,
    input  [11:0]           core_addr,
    input  [31:0]           core_wdata,
    output                  core_done,
    output [31:0]           core_rdata,
    output                  core_error,
    input                   protocol_error,
    input  [7:0]            fifo_level,
    input  [511:0]          gear_capture,
    output [16:0]           min_size,
    output [16:0]           normal_size,
    output [16:0]           max_size,
    output [HASH_WIDTH-1:0] mask_strict,
    output [HASH_WIDTH-1:0] mask_loose,
    output                  gear_request,
    output                  gear_drive,
    output                  gear_load,
    output                  gear_write,
    output [2:0]            gear_select,
    output [7:0]            gear_index,
    output [63:0]           gear_wdata
);

    localparam W = HASH_WIDTH;

    localparam [63:0] STRICT_RESET = 64'h0000_FFFE_0000_0000;
    localparam [63:0] LOOSE_RESET = 64'h0000_FFE0_0000_0000;

    localparam MIN_SIZE = 4'h0;
    localparam NORMAL_SIZE = 4'h1;
    localparam MAX_SIZE = 4'h2;
    localparam MASK_STRICT_LO = 4'h4;
    localparam MASK_STRICT_HI = 4'h5;
    localparam MASK_LOOSE_LO = 4'h6;
    localparam MASK_LOOSE_HI = 4'h7;
    localparam STATUS = 4'h8;
    localparam GEAR_STAGE = 4'hC;
    localparam GEAR_READ_SEL = 4'hD;

    localparam [16:0] SIZE_FLOOR = 17'd64;

    reg [16:0] min_size_q;
    reg [16:0] normal_size_q;
    reg [16:0] max_size_q;
    reg [W-1:0] mask_strict_q;
    reg [W-1:0] mask_loose_q;
    reg        protocol_error_q;
    reg [31:0] gear_stage_q;
    reg [3:0]  gear_read_select_q;
    reg        done_q;
    reg        error_q;
    reg [4:1]  gear_step;

    // Decode
    wire       register_space = (core_addr[11:4] == 8'h00);
    wire       gear_space = (core_addr[11:8] == 4'h1);
    wire [3:0] offset = core_addr[3:0];
    wire       register_write = core_req & core_write & register_space;

    // Refuse a MIN_SIZE or MAX_SIZE below 64
    // Smaller sizes close chunks faster than the descriptor path drains them, so the queues
    // fill and the stream loses its cut latency and its rate.
    wire       size_offset = (offset == MIN_SIZE) | (offset == MAX_SIZE);
    wire       size_refused = register_write & size_offset & (core_wdata[16:0] < SIZE_FLOOR);

    // Gate each group with every condition that loads it
    // The flops reset through D, so each enable takes the reset as well as the write.
    wire load = register_write | ~rst_n;
    wire size_clk;
    wire strict_clk;
    wire loose_clk;
    wire stage_clk;

    chk_clock_gate u_size_gate (
        .clk        (clk),
        .enable     (load),
        .test_enable(scan_en),
        .gated_clk  (size_clk)
    );

    chk_clock_gate u_strict_gate (
        .clk        (clk),
        .enable     (load),
        .test_enable(scan_en),
        .gated_clk  (strict_clk)
    );

    chk_clock_gate u_loose_gate (
        .clk        (clk),
        .enable     (load),
        .test_enable(scan_en),
        .gated_clk  (loose_clk)
    );

    chk_clock_gate u_stage_gate (
        .clk        (clk),
        .enable     (load),
        .test_enable(scan_en),
        .gated_clk  (stage_clk)
    );

    // Write sizes and gear read select
    always @(posedge size_clk) begin
        if (!rst_n) begin
            min_size_q <= 17'd2048;
            normal_size_q <= 17'd8192;
            max_size_q <= 17'd65536;
            gear_read_select_q <= 4'd0;
        end else if (register_write && !size_refused) begin
            case (offset)
                MIN_SIZE: min_size_q <= core_wdata[16:0];
                NORMAL_SIZE: normal_size_q <= core_wdata[16:0];
                MAX_SIZE: max_size_q <= core_wdata[16:0];
                GEAR_READ_SEL: gear_read_select_q <= core_wdata[3:0];
                default: ;
            endcase
        end
    end

    // Write strict mask
    always @(posedge strict_clk) begin
        if (!rst_n) begin
            mask_strict_q <= STRICT_RESET[W-1:0];
        end else if (register_write && !size_refused) begin
            case (offset)
                MASK_STRICT_LO: mask_strict_q[31:0] <= core_wdata;
                MASK_STRICT_HI: mask_strict_q[W-1:32] <= core_wdata[W-33:0];
                default: ;
            endcase
        end
    end

    // Write loose mask
    always @(posedge loose_clk) begin
        if (!rst_n) begin
            mask_loose_q <= LOOSE_RESET[W-1:0];
        end else if (register_write && !size_refused) begin
            case (offset)
                MASK_LOOSE_LO: mask_loose_q[31:0] <= core_wdata;
                MASK_LOOSE_HI: mask_loose_q[W-1:32] <= core_wdata[W-33:0];
                default: ;
            endcase
        end
    end

    // Write gear staging word
    always @(posedge stage_clk) begin
        if (!rst_n) begin
            gear_stage_q <= 32'd0;
        end else if (register_write && !size_refused) begin
            case (offset)
                GEAR_STAGE: gear_stage_q <= core_wdata;
                default: ;
            endcase
        end
    end

    // Sticky protocol error
    // A new error wins over a clear at the same edge.
    always @(posedge clk) begin
        if (!rst_n) begin
            protocol_error_q <= 1'b0;
        end else if (protocol_error) begin
            protocol_error_q <= 1'b1;
        end else if (register_write && offset == STATUS && core_wdata[0]) begin
            protocol_error_q <= 1'b0;
        end
    end

    // Gear access steps: in_tready low, macro cycle, capture, answer
    assign gear_request = core_req & gear_space;

    always @(posedge clk) begin
        if (!rst_n) begin
            done_q <= 1'b0;
            error_q <= 1'b0;
            gear_step <= 4'd0;
        end else begin
            done_q <= core_req & ~gear_space;
            error_q <= size_refused;
            gear_step <= {gear_step[3:1], gear_request};
        end
    end

    // Reads
    wire [63:0] strict_wide;
    wire [63:0] loose_wide;

    generate
        if (W < 64) begin : g_narrow
            assign strict_wide = {{(64 - W){1'b0}}, mask_strict_q};
            assign loose_wide = {{(64 - W){1'b0}}, mask_loose_q};
        end else begin : g_full
            assign strict_wide = mask_strict_q;
            assign loose_wide = mask_loose_q;
        end
    endgenerate

    reg [31:0] register_data;

    always @(*) begin
        case (offset)
            MIN_SIZE: register_data = {15'd0, min_size_q};
            NORMAL_SIZE: register_data = {15'd0, normal_size_q};
            MAX_SIZE: register_data = {15'd0, max_size_q};
            MASK_STRICT_LO: register_data = strict_wide[31:0];
            MASK_STRICT_HI: register_data = strict_wide[63:32];
            MASK_LOOSE_LO: register_data = loose_wide[31:0];
            MASK_LOOSE_HI: register_data = loose_wide[63:32];
            STATUS: register_data = {8'd0, fifo_level, 15'd0, protocol_error_q};
            GEAR_STAGE: register_data = gear_stage_q;
            GEAR_READ_SEL: register_data = {28'd0, gear_read_select_q};
            default: register_data = 32'd0;
        endcase
    end

    wire [63:0] gear_entry = gear_capture[64*gear_read_select_q[2:0] +: 64];
    wire [31:0] gear_half = gear_read_select_q[3] ? gear_entry[63:32] : gear_entry[31:0];
    wire [31:0] read_data = register_space ? register_data : 32'd0;

    assign core_done = done_q | gear_step[4];
    assign core_rdata = gear_step[4] ? gear_half : read_data;
    assign core_error = error_q;

    assign min_size = min_size_q;
    assign normal_size = normal_size_q;
    assign max_size = max_size_q;
    assign mask_strict = mask_strict_q;
    assign mask_loose = mask_loose_q;

    assign gear_drive = gear_step[2];
    assign gear_load = gear_step[1] & core_write;
    assign gear_write = core_write;
    assign gear_select = gear_read_select_q[2:0];
    assign gear_index = core_addr[7:0];
    assign gear_wdata = {core_wdata, gear_stage_q};

endmodule
