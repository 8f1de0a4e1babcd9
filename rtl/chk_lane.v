// Newtown-CHK lane

`include "chk_params.vh"

module chk_lane #(
    parameter HASH_WIDTH = `CHK_HASH_WIDTH
) (
    input         clk,
    input         ring_clk,
    input         rst_n,
    input         ring_rst_n,

    input  [63:0] in_tdata,
    input  [7:0]  in_tkeep,
    input         in_tlast,
    input         in_tvalid,
    output        in_tready,

    output [63:0] desc_tdata,
    output        desc_tvalid,
    input         desc_tready,

    input         ring_in_valid,
    input  [15:0] ring_in_data,
    output        ring_out_valid,
    output [15:0] ring_out_data,

    input         bist_start,
    output        bist_done,
    output [8:0]  bist_fail,

    input         test_mode,
    input         mbist_mode,
    input         scan_en,
    // Scan chains are stitched in layout
    // verilator lint_off UNUSEDSIGNAL
    input  [9:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output [9:0]  scan_out
);

    localparam W = HASH_WIDTH;

    // Lane edge registers
    reg        core_reset_n;
    reg        ring_reset_n;
    reg [63:0] in_data_q;
    reg [7:0]  in_keep_q;
    reg        in_last_q;
    reg        in_valid_q;
    reg        in_tready_q;
    reg        desc_ready_q;
    reg        bist_start_q;
    reg        ring_in_valid_q;
    reg [15:0] ring_in_data_q;

    wire       gear_request;
    wire       places_short;
    wire       gear_load;
    wire [63:0] gear_wdata;

    always @(posedge clk) begin
        core_reset_n <= rst_n;
    end

    always @(posedge ring_clk) begin
        ring_reset_n <= ring_rst_n;
    end

    // Input register (E1)
    always @(posedge clk) begin
        if (!core_reset_n) begin
            in_valid_q <= 1'b0;
            in_tready_q <= 1'b0;
            desc_ready_q <= 1'b0;
            bist_start_q <= 1'b0;
        end else begin
            in_valid_q <= in_tvalid & in_tready_q;
            in_tready_q <= ~mbist_mode & ~gear_request & ~places_short;
            desc_ready_q <= desc_tready;
            bist_start_q <= bist_start;
        end

        // Take the gear write data at the edge that takes no beat
        // The macros' write data then shares the ingress wires along the macro row.
        in_data_q <= gear_load ? gear_wdata : in_tdata;
        in_keep_q <= in_tkeep;
        in_last_q <= in_tlast;
    end

    always @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            ring_in_valid_q <= 1'b0;
        end else begin
            ring_in_valid_q <= ring_in_valid;
        end

        ring_in_data_q <= ring_in_data;
    end

    assign in_tready = in_tready_q;

    // Bytes taken from the beat
    function [3:0] leading_ones;
        input [7:0] keep;
        integer i;
        reg run;
        begin
            leading_ones = 4'd0;
            run = 1'b1;
            for (i = 0; i < 8; i = i + 1) begin
                run = run & keep[i];
                leading_ones = leading_ones + {3'd0, run};
            end
        end
    endfunction

    wire [3:0] in_bytes = in_last_q ? leading_ones(in_keep_q) : 4'd8;
    wire       keep_gap = |(in_keep_q[7:1] & ~in_keep_q[6:0]);
    wire       protocol_error = in_valid_q & (in_last_q ? keep_gap : (in_keep_q != 8'hFF));

    // Beat control along the pipeline (E2 to E5)
    reg [5:2] beat_valid;
    reg [5:2] beat_last;
    reg [3:0] beat_bytes [2:5];

    always @(posedge clk) begin
        if (!core_reset_n) begin
            beat_valid <= 4'd0;
        end else begin
            beat_valid <= {beat_valid[4:2], in_valid_q};
        end

        beat_last <= {beat_last[4:2], in_last_q};
        beat_bytes[2] <= in_bytes;
        beat_bytes[3] <= beat_bytes[2];
        beat_bytes[4] <= beat_bytes[3];
        beat_bytes[5] <= beat_bytes[4];
    end

    // Register block and ring station
    wire        core_req;
    wire        core_write;
    wire [11:0] core_addr;
    wire [31:0] core_wdata;
    wire        core_done;
    wire [31:0] core_rdata;
    wire        core_error;

    wire [16:0]  min_size;
    wire [16:0]  normal_size;
    wire [16:0]  max_size;
    wire [W-1:0] mask_strict;
    wire [W-1:0] mask_loose;
    wire [7:0]   fifo_level;
    wire         gear_drive;
    wire         gear_write;
    wire [2:0]   gear_select;
    wire [7:0]   gear_index;
    reg  [511:0] gear_capture;

    chk_ring_station #(
        .SERVES_BROADCAST(1),
        .TIME_LAG        (1)
    ) u_station (
        .ring_clk  (ring_clk),
        .ring_rst_n(ring_reset_n),
        .in_valid  (ring_in_valid_q),
        .in_data   (ring_in_data_q),
        .out_valid (ring_out_valid),
        .out_data  (ring_out_data),
        .clk       (clk),
        .scan_en   (scan_en),
        .core_rst_n(core_reset_n),
        .core_req  (core_req),
        .core_write(core_write),
        .core_addr (core_addr),
        .core_wdata(core_wdata),
        .core_done (core_done),
        .core_rdata(core_rdata),
        .core_error(core_error)
    );

    chk_lane_regs #(
        .HASH_WIDTH(W)
    ) u_regs (
        .clk           (clk),
        .scan_en       (scan_en),
        .rst_n         (core_reset_n),
        .core_req      (core_req),
        .core_write    (core_write),
        .core_addr     (core_addr),
        .core_wdata    (core_wdata),
        .core_done     (core_done),
        .core_rdata    (core_rdata),
        .core_error    (core_error),
        .protocol_error(protocol_error),
        .fifo_level    (fifo_level),
        .gear_capture  (gear_capture),
        .min_size      (min_size),
        .normal_size   (normal_size),
        .max_size      (max_size),
        .mask_strict   (mask_strict),
        .mask_loose    (mask_loose),
        .gear_request  (gear_request),
        .gear_drive    (gear_drive),
        .gear_load     (gear_load),
        .gear_write    (gear_write),
        .gear_select   (gear_select),
        .gear_index    (gear_index),
        .gear_wdata    (gear_wdata)
    );

    // Memory BIST
    wire        bist_gear_ce;
    wire        bist_gear_we;
    wire [7:0]  bist_gear_addr;
    wire [63:0] bist_gear_wdata;
    wire        bist_fifo_ren;
    wire        bist_fifo_wen;
    wire [6:0]  bist_fifo_addr;
    wire [63:0] bist_fifo_wdata;

    chk_lane_bist u_bist (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .test_mode   (test_mode),
        .mbist_mode  (mbist_mode),
        .start       (bist_start_q),
        .gear_capture(gear_capture),
        .fifo_capture(desc_tdata),
        .gear_ce     (bist_gear_ce),
        .gear_we     (bist_gear_we),
        .gear_addr   (bist_gear_addr),
        .gear_wdata  (bist_gear_wdata),
        .fifo_ren    (bist_fifo_ren),
        .fifo_wen    (bist_fifo_wen),
        .fifo_addr   (bist_fifo_addr),
        .fifo_wdata  (bist_fifo_wdata),
        .done        (bist_done),
        .fail        (bist_fail)
    );

    // Gear lookup (E2), byte k to macro k or the ring access
    wire [7:0]   gear_ce;
    wire [63:0]  gear_addr;
    wire [511:0] gear_rdata;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_lookup
            localparam [2:0] INDEX = k;

            assign gear_ce[k] = in_valid_q | (gear_drive & (gear_write | (gear_select == INDEX)));
            assign gear_addr[8*k+7:8*k] = gear_drive ? gear_index : in_data_q[8*k+7:8*k];
        end
    endgenerate

    chk_gear_ram u_gear_1 (
        .clk       (clk),
        .mbist_mode(mbist_mode),
        .func_ce   (gear_ce[0]),
        .func_we   (gear_drive & gear_write),
        .func_addr (gear_addr[7:0]),
        .func_wdata(in_data_q),
        .bist_ce   (bist_gear_ce),
        .bist_we   (bist_gear_we),
        .bist_addr (bist_gear_addr),
        .bist_wdata(bist_gear_wdata),
        .rdata     (gear_rdata[63:0])
    );

    chk_gear_ram u_gear_2 (
        .clk       (clk),
        .mbist_mode(mbist_mode),
        .func_ce   (gear_ce[1]),
        .func_we   (gear_drive & gear_write),
        .func_addr (gear_addr[15:8]),
        .func_wdata(in_data_q),
        .bist_ce   (bist_gear_ce),
        .bist_we   (bist_gear_we),
        .bist_addr (bist_gear_addr),
        .bist_wdata(bist_gear_wdata),
        .rdata     (gear_rdata[127:64])
    );

    chk_gear_ram u_gear_3 (
        .clk       (clk),
        .mbist_mode(mbist_mode),
        .func_ce   (gear_ce[2]),
        .func_we   (gear_drive & gear_write),
        .func_addr (gear_addr[23:16]),
        .func_wdata(in_data_q),
        .bist_ce   (bist_gear_ce),
        .bist_we   (bist_gear_we),
        .bist_addr (bist_gear_addr),
        .bist_wdata(bist_gear_wdata),
        .rdata     (gear_rdata[191:128])
    );

    chk_gear_ram u_gear_4 (
        .clk       (clk),
        .mbist_mode(mbist_mode),
        .func_ce   (gear_ce[3]),
        .func_we   (gear_drive & gear_write),
        .func_addr (gear_addr[31:24]),
        .func_wdata(in_data_q),
        .bist_ce   (bist_gear_ce),
        .bist_we   (bist_gear_we),
        .bist_addr (bist_gear_addr),
        .bist_wdata(bist_gear_wdata),
        .rdata     (gear_rdata[255:192])
    );

    chk_gear_ram u_gear_5 (
        .clk       (clk),
        .mbist_mode(mbist_mode),
        .func_ce   (gear_ce[4]),
        .func_we   (gear_drive & gear_write),
        .func_addr (gear_addr[39:32]),
        .func_wdata(in_data_q),
        .bist_ce   (bist_gear_ce),
        .bist_we   (bist_gear_we),
        .bist_addr (bist_gear_addr),
        .bist_wdata(bist_gear_wdata),
        .rdata     (gear_rdata[319:256])
    );

    chk_gear_ram u_gear_6 (
        .clk       (clk),
        .mbist_mode(mbist_mode),
        .func_ce   (gear_ce[5]),
        .func_we   (gear_drive & gear_write),
        .func_addr (gear_addr[47:40]),
        .func_wdata(in_data_q),
        .bist_ce   (bist_gear_ce),
        .bist_we   (bist_gear_we),
        .bist_addr (bist_gear_addr),
        .bist_wdata(bist_gear_wdata),
        .rdata     (gear_rdata[383:320])
    );

    chk_gear_ram u_gear_7 (
        .clk       (clk),
        .mbist_mode(mbist_mode),
        .func_ce   (gear_ce[6]),
        .func_we   (gear_drive & gear_write),
        .func_addr (gear_addr[55:48]),
        .func_wdata(in_data_q),
        .bist_ce   (bist_gear_ce),
        .bist_we   (bist_gear_we),
        .bist_addr (bist_gear_addr),
        .bist_wdata(bist_gear_wdata),
        .rdata     (gear_rdata[447:384])
    );

    chk_gear_ram u_gear_8 (
        .clk       (clk),
        .mbist_mode(mbist_mode),
        .func_ce   (gear_ce[7]),
        .func_we   (gear_drive & gear_write),
        .func_addr (gear_addr[63:56]),
        .func_wdata(in_data_q),
        .bist_ce   (bist_gear_ce),
        .bist_we   (bist_gear_we),
        .bist_addr (bist_gear_addr),
        .bist_wdata(bist_gear_wdata),
        .rdata     (gear_rdata[511:448])
    );

    // Capture registers (E3), all 64 bits for the BIST compare and gear reads
    always @(posedge clk) begin
        gear_capture <= gear_rdata;
    end

    // Prefix sums (E4) and hashes (E5)
    wire [8*W-1:0]     gear_low;
    wire [8*W-1:0]     sum_word;
    wire [7*(W-2)-1:0] carry_word;
    wire [8*W-1:0]     hash_word;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_low
            assign gear_low[W*k+W-1:W*k] = gear_capture[64*k+W-1:64*k];
        end
    endgenerate

    chk_lane_prefix #(
        .HASH_WIDTH(W)
    ) u_prefix (
        .clk       (clk),
        .gear      (gear_low),
        .sum_word  (sum_word),
        .carry_word(carry_word)
    );

    chk_lane_hash #(
        .HASH_WIDTH(W)
    ) u_hash (
        .clk       (clk),
        .rst_n     (core_reset_n),
        .valid     (beat_valid[4]),
        .last      (beat_last[4]),
        .sum_word  (sum_word),
        .carry_word(carry_word),
        .hash_word (hash_word)
    );

    // Cut decision (E6)
    wire        first_valid;
    wire        first_last;
    wire        first_forced;
    wire [16:0] first_length;
    wire [39:0] first_end;
    wire        tail_valid;
    wire [2:0]  tail_length;
    wire [39:0] tail_end;

    chk_lane_resolve #(
        .HASH_WIDTH(W)
    ) u_resolve (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .valid       (beat_valid[5]),
        .last        (beat_last[5]),
        .bytes       (beat_bytes[5]),
        .hash_word   (hash_word),
        .min_size    (min_size),
        .normal_size (normal_size),
        .max_size    (max_size),
        .mask_strict (mask_strict),
        .mask_loose  (mask_loose),
        .first_valid (first_valid),
        .first_last  (first_last),
        .first_forced(first_forced),
        .first_length(first_length),
        .first_end   (first_end),
        .tail_valid  (tail_valid),
        .tail_length (tail_length),
        .tail_end    (tail_end)
    );

    // Descriptor queue (E7)
    wire        fifo_ren;
    wire [6:0]  fifo_raddr;
    wire        fifo_wen;
    wire [6:0]  fifo_waddr;
    wire [63:0] fifo_wdata;
    wire [63:0] fifo_rdata;

    chk_lane_queue u_queue (
        .clk         (clk),
        .scan_en     (scan_en),
        .rst_n       (core_reset_n),
        .mbist_mode  (mbist_mode),
        .first_valid (first_valid),
        .first_last  (first_last),
        .first_forced(first_forced),
        .first_length(first_length),
        .first_end   (first_end),
        .tail_valid  (tail_valid),
        .tail_length (tail_length),
        .tail_end    (tail_end),
        .desc_ready  (desc_ready_q),
        .fifo_rdata  (fifo_rdata),
        .fifo_ren    (fifo_ren),
        .fifo_raddr  (fifo_raddr),
        .fifo_wen    (fifo_wen),
        .fifo_waddr  (fifo_waddr),
        .fifo_wdata  (fifo_wdata),
        .desc_tdata  (desc_tdata),
        .desc_tvalid (desc_tvalid),
        .fifo_level  (fifo_level),
        .places_short(places_short)
    );

    chk_fifo_ram u_fifo (
        .clk       (clk),
        .scan_en   (scan_en),
        .mbist_mode(mbist_mode),
        .func_ren  (fifo_ren),
        .func_raddr(fifo_raddr),
        .func_wen  (fifo_wen),
        .func_waddr(fifo_waddr),
        .func_wdata(fifo_wdata),
        .func_wmask({64{1'b1}}),
        .bist_ren  (bist_fifo_ren),
        .bist_raddr(bist_fifo_addr),
        .bist_wen  (bist_fifo_wen),
        .bist_waddr(bist_fifo_addr),
        .bist_wdata(bist_fifo_wdata),
        .bist_wmask({64{1'b1}}),
        .rdata     (fifo_rdata)
    );

    assign scan_out = 10'd0;

endmodule
