// Beat hashes and hash state

module chk_lane_hash #(
    parameter HASH_WIDTH = 64
) (
    input                         clk,
    input                         rst_n,
    input                         valid,
    input                         last,
    input  [8*HASH_WIDTH-1:0]     sum_word,
    input  [7*(HASH_WIDTH-2)-1:0] carry_word,
    output [8*HASH_WIDTH-1:0]     hash_word
);

    localparam W = HASH_WIDTH;

    reg  [W-1:0] state;
    wire [W-1:0] hash [1:8];

    // Byte 1 has no carry word
    chk_csel_adder #(
        .WIDTH(W)
    ) u_adder_1 (
        .a  ({state[W-2:0], 1'b0}),
        .b  (sum_word[W-1:0]),
        .sum(hash[1])
    );

    // Bytes 2 to 8: a 3:2 row with the shifted state, then the adder
    genvar k;
    generate
        for (k = 2; k <= 8; k = k + 1) begin : g_byte
            wire [W-1:0] x = state << k;
            wire [W-1:0] y = sum_word[k*W-1:(k-1)*W];
            wire [W-1:0] z = {carry_word[(k-1)*(W-2)-1:(k-2)*(W-2)], 2'b00};
            wire [W-2:0] majority = (x[W-2:0] & y[W-2:0]) | (x[W-2:0] & z[W-2:0]) | (y[W-2:0] & z[W-2:0]);

            chk_csel_adder #(
                .WIDTH(W)
            ) u_adder (
                .a  (x ^ y ^ z),
                .b  ({majority, 1'b0}),
                .sum(hash[k])
            );
        end
    endgenerate

    // Clear the state after the last beat of a file
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= {W{1'b0}};
        end else if (valid) begin
            state <= last ? {W{1'b0}} : hash[8];
        end
    end

    // Register the hashes
    genvar r;
    generate
        for (r = 1; r <= 8; r = r + 1) begin : g_hash
            reg [W-1:0] hash_q;

            always @(posedge clk) begin
                hash_q <= hash[r];
            end

            assign hash_word[r*W-1:(r-1)*W] = hash_q;
        end
    endgenerate

endmodule
