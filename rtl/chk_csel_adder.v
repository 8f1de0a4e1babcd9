// Carry-select adder

module chk_csel_adder #(
    parameter WIDTH = 64,
    parameter BLOCK = 8
) (
    input  [WIDTH-1:0] a,
    input  [WIDTH-1:0] b,
    output [WIDTH-1:0] sum
);

    localparam BLOCKS = (WIDTH + BLOCK - 1) / BLOCK;

    wire [WIDTH-1:0]  generate_bit = a & b;
    wire [WIDTH-1:0]  propagate_bit = a ^ b;
    wire [BLOCKS-1:1] block_carry;

    genvar j;
    genvar i;
    generate
        for (j = 0; j < BLOCKS; j = j + 1) begin : g_block
            localparam LOW = j * BLOCK;
            localparam SIZE = (WIDTH - LOW < BLOCK) ? WIDTH - LOW : BLOCK;
            // The last block needs no carry out
            localparam CARRIES = (j == BLOCKS - 1) ? SIZE - 1 : SIZE;

            wire [CARRIES:0] carry_zero;
            wire [CARRIES:0] carry;

            // Ripple with no carry in
            assign carry_zero[0] = 1'b0;
            for (i = 0; i < CARRIES; i = i + 1) begin : g_zero
                assign carry_zero[i+1] = generate_bit[LOW+i] | (propagate_bit[LOW+i] & carry_zero[i]);
            end

            if (j == 0) begin : g_first
                assign carry = carry_zero;
            end else begin : g_select
                wire [CARRIES:0] carry_one;

                // Ripple with a carry in
                assign carry_one[0] = 1'b1;
                for (i = 0; i < CARRIES; i = i + 1) begin : g_one
                    assign carry_one[i+1] = generate_bit[LOW+i] | (propagate_bit[LOW+i] & carry_one[i]);
                end

                // Select by the carry into the block
                assign carry = block_carry[j] ? carry_one : carry_zero;
            end

            assign sum[LOW+SIZE-1:LOW] = propagate_bit[LOW+SIZE-1:LOW] ^ carry[SIZE-1:0];

            if (j < BLOCKS - 1) begin : g_carry_out
                assign block_carry[j+1] = carry[SIZE];
            end
        end
    endgenerate

endmodule
