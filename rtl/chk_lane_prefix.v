// Gear prefix sums in carry-save form

module chk_lane_prefix #(
    parameter HASH_WIDTH = 64
) (
    input                           clk,
    input  [8*HASH_WIDTH-1:0]       gear,
    output [8*HASH_WIDTH-1:0]       sum_word,
    output [7*(HASH_WIDTH-2)-1:0]   carry_word
);

    localparam W = HASH_WIDTH;

    wire [W-1:0] row_sum [1:8];
    wire [W-1:0] row_carry [2:8];

    assign row_sum[1] = gear[W-1:0];

    // Row 2 adds two words only
    wire [W-1:0] shifted_first = {row_sum[1][W-2:0], 1'b0};
    wire [W-1:0] gear_second = gear[2*W-1:W];

    assign row_sum[2] = shifted_first ^ gear_second;
    assign row_carry[2] = {shifted_first[W-2:0] & gear_second[W-2:0], 1'b0};

    // Rows 3 to 8, one 3:2 row each
    genvar k;
    generate
        for (k = 3; k <= 8; k = k + 1) begin : g_row
            wire [W-1:0] a = {row_sum[k-1][W-2:0], 1'b0};
            wire [W-1:0] b = {row_carry[k-1][W-2:0], 1'b0};
            wire [W-1:0] c = gear[k*W-1:(k-1)*W];
            wire [W-2:0] majority = (a[W-2:0] & b[W-2:0]) | (a[W-2:0] & c[W-2:0]) | (b[W-2:0] & c[W-2:0]);

            assign row_sum[k] = a ^ b ^ c;
            assign row_carry[k] = {majority, 1'b0};
        end
    endgenerate

    // Row registers
    // The two low bits of a carry word are always zero, so they get no register.
    genvar r;
    generate
        for (r = 1; r <= 8; r = r + 1) begin : g_sum
            reg [W-1:0] sum_q;

            always @(posedge clk) begin
                sum_q <= row_sum[r];
            end

            assign sum_word[r*W-1:(r-1)*W] = sum_q;
        end

        for (r = 2; r <= 8; r = r + 1) begin : g_carry
            reg [W-1:2] carry_q;

            always @(posedge clk) begin
                carry_q <= row_carry[r][W-1:2];
            end

            assign carry_word[(r-1)*(W-2)-1:(r-2)*(W-2)] = carry_q;
        end
    endgenerate

endmodule
