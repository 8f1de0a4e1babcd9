// Newtown-CHK top

module chk_top (
    input         clk,
    input         rst_n,
    input  [63:0] s0_axis_tdata,
    input  [7:0]  s0_axis_tkeep,
    input         s0_axis_tlast,
    input         s0_axis_tvalid,
    output        s0_axis_tready,
    input  [63:0] s1_axis_tdata,
    input  [7:0]  s1_axis_tkeep,
    input         s1_axis_tlast,
    input         s1_axis_tvalid,
    output        s1_axis_tready,
    input  [63:0] s2_axis_tdata,
    input  [7:0]  s2_axis_tkeep,
    input         s2_axis_tlast,
    input         s2_axis_tvalid,
    output        s2_axis_tready,
    input  [63:0] s3_axis_tdata,
    input  [7:0]  s3_axis_tkeep,
    input         s3_axis_tlast,
    input         s3_axis_tvalid,
    output        s3_axis_tready,
    output [63:0] m_axis_tdata,
    output        m_axis_tvalid,
    input         m_axis_tready,
    input         ring_clk,
    input         ring_rst_n,
    input         ring_req_valid,
    input         ring_req_write,
    input  [15:0] ring_req_addr,
    input  [31:0] ring_req_wdata,
    output        ring_req_ready,
    output        ring_rsp_valid,
    output [31:0] ring_rsp_rdata,
    output        ring_rsp_error,
    input         test_mode,
    input         mbist_mode,
    input         scan_en,
    // The layout flow stitches chains 40 to 47 through the top's own flops
    /* verilator lint_off UNUSEDSIGNAL */
    input  [47:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [47:0] scan_out
);

    wire core_rst_n;
    wire ring_rst_sync_n;

    wire [255:0] lane_tdata;
    wire [31:0]  lane_tkeep;
    wire [3:0]   lane_tlast;
    wire [3:0]   lane_tvalid;
    wire [3:0]   lane_tready;
    wire [15:0]  accepted_bytes;

    wire [255:0] desc_tdata;
    wire [3:0]   desc_tvalid;
    wire [3:0]   desc_tready;

    wire [3:0]   bist_done;
    wire [35:0]  bist_fail;
    wire         bist_start;

    wire         root_valid;
    wire [15:0]  root_data;
    wire [4:0]   ring_valid;
    wire [79:0]  ring_data;

    // Synchronise both resets
    chk_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    chk_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_rst_sync_n)
    );

    // Take the four streams
    chk_ingress u_ingress0 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .mbist_mode     (mbist_mode),
        .s_tdata        (s0_axis_tdata),
        .s_tkeep        (s0_axis_tkeep),
        .s_tlast        (s0_axis_tlast),
        .s_tvalid       (s0_axis_tvalid),
        .s_tready       (s0_axis_tready),
        .lane_tdata     (lane_tdata[63:0]),
        .lane_tkeep     (lane_tkeep[7:0]),
        .lane_tlast     (lane_tlast[0]),
        .lane_tvalid    (lane_tvalid[0]),
        .lane_tready    (lane_tready[0]),
        .accepted_bytes (accepted_bytes[3:0])
    );

    chk_ingress u_ingress1 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .mbist_mode     (mbist_mode),
        .s_tdata        (s1_axis_tdata),
        .s_tkeep        (s1_axis_tkeep),
        .s_tlast        (s1_axis_tlast),
        .s_tvalid       (s1_axis_tvalid),
        .s_tready       (s1_axis_tready),
        .lane_tdata     (lane_tdata[127:64]),
        .lane_tkeep     (lane_tkeep[15:8]),
        .lane_tlast     (lane_tlast[1]),
        .lane_tvalid    (lane_tvalid[1]),
        .lane_tready    (lane_tready[1]),
        .accepted_bytes (accepted_bytes[7:4])
    );

    chk_ingress u_ingress2 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .mbist_mode     (mbist_mode),
        .s_tdata        (s2_axis_tdata),
        .s_tkeep        (s2_axis_tkeep),
        .s_tlast        (s2_axis_tlast),
        .s_tvalid       (s2_axis_tvalid),
        .s_tready       (s2_axis_tready),
        .lane_tdata     (lane_tdata[191:128]),
        .lane_tkeep     (lane_tkeep[23:16]),
        .lane_tlast     (lane_tlast[2]),
        .lane_tvalid    (lane_tvalid[2]),
        .lane_tready    (lane_tready[2]),
        .accepted_bytes (accepted_bytes[11:8])
    );

    chk_ingress u_ingress3 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .mbist_mode     (mbist_mode),
        .s_tdata        (s3_axis_tdata),
        .s_tkeep        (s3_axis_tkeep),
        .s_tlast        (s3_axis_tlast),
        .s_tvalid       (s3_axis_tvalid),
        .s_tready       (s3_axis_tready),
        .lane_tdata     (lane_tdata[255:192]),
        .lane_tkeep     (lane_tkeep[31:24]),
        .lane_tlast     (lane_tlast[3]),
        .lane_tvalid    (lane_tvalid[3]),
        .lane_tready    (lane_tready[3]),
        .accepted_bytes (accepted_bytes[15:12])
    );

    // Place the four lanes
    chk_lane u_lane0 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (core_rst_n),
        .ring_rst_n     (ring_rst_sync_n),
        .in_tdata       (lane_tdata[63:0]),
        .in_tkeep       (lane_tkeep[7:0]),
        .in_tlast       (lane_tlast[0]),
        .in_tvalid      (lane_tvalid[0]),
        .in_tready      (lane_tready[0]),
        .desc_tdata     (desc_tdata[63:0]),
        .desc_tvalid    (desc_tvalid[0]),
        .desc_tready    (desc_tready[0]),
        .ring_in_valid  (ring_valid[0]),
        .ring_in_data   (ring_data[15:0]),
        .ring_out_valid (ring_valid[1]),
        .ring_out_data  (ring_data[31:16]),
        .bist_start     (bist_start),
        .bist_done      (bist_done[0]),
        .bist_fail      (bist_fail[8:0]),
        .test_mode      (test_mode),
        .mbist_mode     (mbist_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[9:0]),
        .scan_out       (scan_out[9:0])
    );

    chk_lane u_lane1 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (core_rst_n),
        .ring_rst_n     (ring_rst_sync_n),
        .in_tdata       (lane_tdata[127:64]),
        .in_tkeep       (lane_tkeep[15:8]),
        .in_tlast       (lane_tlast[1]),
        .in_tvalid      (lane_tvalid[1]),
        .in_tready      (lane_tready[1]),
        .desc_tdata     (desc_tdata[127:64]),
        .desc_tvalid    (desc_tvalid[1]),
        .desc_tready    (desc_tready[1]),
        .ring_in_valid  (ring_valid[1]),
        .ring_in_data   (ring_data[31:16]),
        .ring_out_valid (ring_valid[2]),
        .ring_out_data  (ring_data[47:32]),
        .bist_start     (bist_start),
        .bist_done      (bist_done[1]),
        .bist_fail      (bist_fail[17:9]),
        .test_mode      (test_mode),
        .mbist_mode     (mbist_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[19:10]),
        .scan_out       (scan_out[19:10])
    );

    chk_lane u_lane2 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (core_rst_n),
        .ring_rst_n     (ring_rst_sync_n),
        .in_tdata       (lane_tdata[191:128]),
        .in_tkeep       (lane_tkeep[23:16]),
        .in_tlast       (lane_tlast[2]),
        .in_tvalid      (lane_tvalid[2]),
        .in_tready      (lane_tready[2]),
        .desc_tdata     (desc_tdata[191:128]),
        .desc_tvalid    (desc_tvalid[2]),
        .desc_tready    (desc_tready[2]),
        .ring_in_valid  (ring_valid[2]),
        .ring_in_data   (ring_data[47:32]),
        .ring_out_valid (ring_valid[3]),
        .ring_out_data  (ring_data[63:48]),
        .bist_start     (bist_start),
        .bist_done      (bist_done[2]),
        .bist_fail      (bist_fail[26:18]),
        .test_mode      (test_mode),
        .mbist_mode     (mbist_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[29:20]),
        .scan_out       (scan_out[29:20])
    );

    chk_lane u_lane3 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (core_rst_n),
        .ring_rst_n     (ring_rst_sync_n),
        .in_tdata       (lane_tdata[255:192]),
        .in_tkeep       (lane_tkeep[31:24]),
        .in_tlast       (lane_tlast[3]),
        .in_tvalid      (lane_tvalid[3]),
        .in_tready      (lane_tready[3]),
        .desc_tdata     (desc_tdata[255:192]),
        .desc_tvalid    (desc_tvalid[3]),
        .desc_tready    (desc_tready[3]),
        .ring_in_valid  (ring_valid[3]),
        .ring_in_data   (ring_data[63:48]),
        .ring_out_valid (ring_valid[4]),
        .ring_out_data  (ring_data[79:64]),
        .bist_start     (bist_start),
        .bist_done      (bist_done[3]),
        .bist_fail      (bist_fail[35:27]),
        .test_mode      (test_mode),
        .mbist_mode     (mbist_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[39:30]),
        .scan_out       (scan_out[39:30])
    );

    // Tie the top's chains until the layout flow stitches them
    assign scan_out[47:40] = 8'd0;

    // Merge the descriptors
    chk_arbiter u_arbiter (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .desc_tvalid   (desc_tvalid),
        .desc_tdata    (desc_tdata),
        .desc_tready   (desc_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready)
    );

    // Count bytes and descriptors
    wire [191:0] bytes;
    wire [127:0] chunks;
    wire [127:0] forced;
    wire [127:0] files;
    wire [3:0]   counter_clear;

    chk_counters u_counters (
        .clk            (clk),
        .scan_en        (scan_en),
        .rst_n          (core_rst_n),
        .accepted_bytes (accepted_bytes),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_stream  (m_axis_tdata[1:0]),
        .m_axis_forced  (m_axis_tdata[59]),
        .m_axis_last    (m_axis_tdata[60]),
        .clear          (counter_clear),
        .bytes          (bytes),
        .chunks         (chunks),
        .forced         (forced),
        .files          (files)
    );

    // Run memory BIST
    wire        bist_request;
    wire        bist_busy;
    wire        bist_complete;
    wire [35:0] bist_result;
    wire [15:0] bist_cycles;

    chk_bist_seq u_bist_seq (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .start      (bist_request),
        .lane_done  (bist_done),
        .lane_fail  (bist_fail),
        .bist_start (bist_start),
        .busy       (bist_busy),
        .done       (bist_complete),
        .fail       (bist_result),
        .cycles     (bist_cycles)
    );

    // Close the ring through the root and the top's station
    chk_ring_root u_ring_root (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_sync_n),
        .req_valid  (ring_req_valid),
        .req_write  (ring_req_write),
        .req_addr   (ring_req_addr),
        .req_wdata  (ring_req_wdata),
        .req_ready  (ring_req_ready),
        .rsp_valid  (ring_rsp_valid),
        .rsp_rdata  (ring_rsp_rdata),
        .rsp_error  (ring_rsp_error),
        .out_valid  (root_valid),
        .out_data   (root_data),
        .in_valid   (ring_valid[4]),
        .in_data    (ring_data[79:64])
    );

    wire        core_req;
    wire        core_write;
    wire [11:0] core_addr;
    wire [31:0] core_wdata;
    wire        core_done;
    wire [31:0] core_rdata;
    wire        core_error;

    chk_ring_station #(
        .SERVES_BROADCAST (0)
    ) u_station (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_sync_n),
        .in_valid   (root_valid),
        .in_data    (root_data),
        .out_valid  (ring_valid[0]),
        .out_data   (ring_data[15:0]),
        .clk        (clk),
        .scan_en    (scan_en),
        .core_rst_n (core_rst_n),
        .core_req   (core_req),
        .core_write (core_write),
        .core_addr  (core_addr),
        .core_wdata (core_wdata),
        .core_done  (core_done),
        .core_rdata (core_rdata),
        .core_error (core_error)
    );

    chk_top_regs u_regs (
        .clk           (clk),
        .scan_en       (scan_en),
        .rst_n         (core_rst_n),
        .mbist_mode    (mbist_mode),
        .core_req      (core_req),
        .core_write    (core_write),
        .core_addr     (core_addr),
        .core_wdata    (core_wdata),
        .core_done     (core_done),
        .core_rdata    (core_rdata),
        .core_error    (core_error),
        .bytes         (bytes),
        .chunks        (chunks),
        .forced        (forced),
        .files         (files),
        .counter_clear (counter_clear),
        .bist_busy     (bist_busy),
        .bist_done     (bist_complete),
        .bist_fail     (bist_result),
        .bist_cycles   (bist_cycles),
        .bist_start    (bist_request)
    );

endmodule
