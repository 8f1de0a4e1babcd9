// Descriptor FIFO memory with BIST collar

module chk_fifo_ram (
    input         clk,
    input         scan_en,
    input         mbist_mode,
    input         func_ren,
    input  [6:0]  func_raddr,
    input         func_wen,
    input  [6:0]  func_waddr,
    input  [63:0] func_wdata,
    input  [63:0] func_wmask,
    input         bist_ren,
    input  [6:0]  bist_raddr,
    input         bist_wen,
    input  [6:0]  bist_waddr,
    input  [63:0] bist_wdata,
    input  [63:0] bist_wmask,
    output [63:0] rdata
);

    // Collar
    wire        ren = mbist_mode ? bist_ren : func_ren;
    wire [6:0]  raddr = mbist_mode ? bist_raddr : func_raddr;
    wire        wen = mbist_mode ? bist_wen : func_wen;
    wire [6:0]  waddr = mbist_mode ? bist_waddr : func_waddr;
    wire [63:0] wdata = mbist_mode ? bist_wdata : func_wdata;
    wire [63:0] wmask = mbist_mode ? bist_wmask : func_wmask;

    // Clock each port only for its own access
    wire wclk;
    wire rclk;

    chk_clock_gate u_write_gate (
        .clk        (clk),
        .enable     (wen),
        .test_enable(scan_en),
        .gated_clk  (wclk)
    );

    chk_clock_gate u_read_gate (
        .clk        (clk),
        .enable     (ren),
        .test_enable(scan_en),
        .gated_clk  (rclk)
    );

    fakeregfile_128x64 u_macro (
        .rdata_out(rdata),
        .raddr_in (raddr),
        .waddr_in (waddr),
        .wdata_in (wdata),
        .wmask_in (wmask),
        .wen_in   (wen),
        .ren_in   (ren),
        .wclk     (wclk),
        .rclk     (rclk)
    );

endmodule
