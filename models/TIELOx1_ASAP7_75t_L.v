// ASAP7 tie-low cell model

module TIELOx1_ASAP7_75t_L (
    L
);

    output L;

    assign L = 1'b0;

endmodule
