// Reset bypass mux

module chk_reset_mux (
    input  test_mode,
    input  raw_rst_n,
    input  synced_rst_n,
    output rst_n_out
);

    // Build the mux from one kept AND-OR cell
    // The kit has no 2:1 mux, and a mux left to synthesis may gain a consensus term that lets
    // the raw reset through while test_mode is 0.
    AO22x1_ASAP7_75t_L u_cell (
        .A1(test_mode),
        .A2(raw_rst_n),
        .B1(~test_mode),
        .B2(synced_rst_n),
        .Y (rst_n_out)
    );

endmodule
