// Revision bit

module chk_revision_bit #(
    parameter [0:0] VALUE = 1'b0
) (
    output value
);

    wire high;
    wire low;

    // Place both tie cells and keep them
    // The bit is flipped in metal alone by moving the output wire to the other cell, so the
    // unused cell must stay although it drives nothing, in synthesis and in the layout.
    (* keep, dont_touch *)
    TIEHIx1_ASAP7_75t_L u_tie_high (
        .H(high)
    );

    (* keep, dont_touch *)
    TIELOx1_ASAP7_75t_L u_tie_low (
        .L(low)
    );

    assign value = VALUE ? high : low;

endmodule
