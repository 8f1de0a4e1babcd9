// ASAP7 tie-high cell model

module TIEHIx1_ASAP7_75t_L (
    H
);

    output H;

    assign H = 1'b1;

endmodule
