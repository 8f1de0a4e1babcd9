// Reset synchronizer

module chk_reset_sync (
    input  clk,
    input  rst_n_in,
    input  test_mode,
    output rst_n_out
);

    wire rst_n_synced;

    chk_sync #(
        .WIDTH(1)
    ) u_sync (
        .clk(clk),
        .d  (rst_n_in),
        .q  (rst_n_synced)
    );

    // Bypass in test mode so that scan controls every flop
    chk_reset_mux u_bypass (
        .test_mode   (test_mode),
        .raw_rst_n   (rst_n_in),
        .synced_rst_n(rst_n_synced),
        .rst_n_out   (rst_n_out)
    );

endmodule
