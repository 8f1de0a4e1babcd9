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
    assign rst_n_out = test_mode ? rst_n_in : rst_n_synced;

endmodule
