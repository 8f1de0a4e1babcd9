// Gear table memory with BIST collar

module chk_gear_ram (
    input         clk,
    input         mbist_mode,
    input         func_ce,
    input         func_we,
    input  [7:0]  func_addr,
    input  [63:0] func_wdata,
    input         bist_ce,
    input         bist_we,
    input  [7:0]  bist_addr,
    input  [63:0] bist_wdata,
    output [63:0] rdata
);

    // Collar
    wire        ce = mbist_mode ? bist_ce : func_ce;
    wire        we = mbist_mode ? bist_we : func_we;
    wire [7:0]  addr = mbist_mode ? bist_addr : func_addr;
    wire [63:0] wdata = mbist_mode ? bist_wdata : func_wdata;

    fakeram_256x64 u_macro (
        .rd_out (rdata),
        .addr_in(addr),
        .we_in  (we),
        .wd_in  (wdata),
        .clk    (clk),
        .ce_in  (ce)
    );

endmodule
