// Cut decision and descriptors

module chk_lane_resolve #(
    parameter HASH_WIDTH = 64
) (
    input                         clk,
    input                         rst_n,
    input                         valid,
    input                         last,
    input      [3:0]              bytes,
    input      [8*HASH_WIDTH-1:0] hash_word,
    input      [16:0]             min_size,
    input      [16:0]             normal_size,
    input      [16:0]             max_size,
    input      [HASH_WIDTH-1:0]   mask_strict,
    input      [HASH_WIDTH-1:0]   mask_loose,
    output reg                    first_valid,
    output reg                    first_last,
    output reg                    first_forced,
    output reg [16:0]             first_length,
    output reg [39:0]             first_end,
    output reg                    tail_valid,
    output reg [2:0]              tail_length,
    output reg [39:0]             tail_end
);

    localparam W = HASH_WIDTH;

    // The offset of a beat in its file is a multiple of 8, so only bits 39:3 are kept
    reg [16:0] count;
    reg [39:3] offset;

    // Bit k is set when count + k reaches the size. The bits are computed a cycle ahead to keep
    // the count loop short.
    reg [8:1] reach_min;
    reg [8:1] reach_normal;
    reg [8:1] reach_max;

    // Candidate cuts
    wire [8:1] cut;

    genvar g;
    generate
        for (g = 1; g <= 8; g = g + 1) begin : g_byte
            localparam [3:0] K = g;

            wire [W-1:0] hash = hash_word[g*W-1:(g-1)*W];
            wire         zero_strict = ~|(hash & mask_strict);
            wire         zero_loose = ~|(hash & mask_loose);
            wire         masked_zero = reach_normal[g] ? zero_loose : zero_strict;

            assign cut[g] = (bytes >= K) & (reach_max[g] | (reach_min[g] & masked_zero));
        end
    endgenerate

    // Take the first cut only
    reg [8:1] first;
    reg [3:0] cut_position;

    integer k;

    always @(*) begin
        first = 8'd0;
        cut_position = 4'd0;
        for (k = 8; k >= 1; k = k - 1) begin
            if (cut[k]) begin
                first = 8'd0;
                first[k] = 1'b1;
                cut_position = k[3:0];
            end
        end
    end

    wire        any_cut = |cut;
    wire        tail = last & any_cut & (cut_position != bytes);
    wire [3:0]  advance = any_cut ? cut_position : bytes;
    wire [39:3] offset_next = offset + 37'd1;

    // Add the advance to the count in two parts
    wire [4:0]  length_low = {1'b0, count[3:0]} + {1'b0, advance};
    wire [16:4] count_high_next = count[16:4] + 13'd1;
    wire [16:0] length = {length_low[4] ? count_high_next : count[16:4], length_low[3:0]};

    // Descriptors
    always @(posedge clk) begin
        if (!rst_n) begin
            first_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else begin
            first_valid <= valid & (any_cut | last);
            tail_valid <= valid & tail;
        end

        first_last <= last & ~tail;
        first_forced <= |(first & reach_max);
        first_length <= length;
        first_end <= {advance[3] ? offset_next : offset, advance[2:0]};
        tail_length <= bytes[2:0] - cut_position[2:0];
        tail_end <= {bytes[3] ? offset_next : offset, bytes[2:0]};
    end

    // Chunk count and file offset
    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 17'd0;
            offset <= 37'd0;
        end else if (valid) begin
            if (last) begin
                count <= 17'd0;
                offset <= 37'd0;
            end else begin
                count <= any_cut ? {13'd0, 4'd8 - cut_position} : {count[16:3] + 14'd1, count[2:0]};
                offset <= offset_next;
            end
        end
    end

    // Which counts from 1 to 15 reach a size
    function [15:1] small_reach;
        input [16:0] size;
        integer m;
        begin
            for (m = 1; m <= 15; m = m + 1) begin
                small_reach[m] = (size[16:4] == 13'd0) & (size[3:0] <= m[3:0]);
            end
        end
    endfunction

    // Reach bits from the distance d = count - size, for the same count or for count + 8
    function [8:1] reach_from;
        input [17:0] distance;
        input        plus_eight;
        integer m;
        begin
            for (m = 1; m <= 8; m = m + 1) begin
                if (plus_eight) begin
                    reach_from[m] = ~distance[17] | ((&distance[16:4]) & (distance[3:0] >= 4'd8 - m[3:0]));
                end else begin
                    reach_from[m] = ~distance[17] | ((&distance[16:3]) & ({1'b0, distance[2:0]} >= 4'd8 - m[3:0]));
                end
            end
        end
    endfunction

    // After a cut at j the count is 8 - j, and count + k is 8 - j + k
    function [8:1] reach_after_cut;
        input [15:1] low_reach;
        input [8:1]  position;
        integer m;
        integer j;
        begin
            reach_after_cut = 8'd0;
            for (m = 1; m <= 8; m = m + 1) begin
                for (j = 1; j <= 8; j = j + 1) begin
                    reach_after_cut[m] = reach_after_cut[m] | (position[j] & low_reach[8 - j + m]);
                end
            end
        end
    endfunction

    // Next reach bits, by the same choice as the next count
    function [8:1] reach_next;
        input [16:0] size;
        input [16:0] count_now;
        input        taken;
        input        ends_file;
        input        has_cut;
        input [8:1]  position;
        reg   [17:0] distance;
        reg   [15:1] low_reach;
        begin
            distance = {1'b0, count_now} - {1'b0, size};
            low_reach = small_reach(size);
            if (!taken) begin
                reach_next = reach_from(distance, 1'b0);
            end else if (ends_file) begin
                reach_next = low_reach[8:1];
            end else if (has_cut) begin
                reach_next = reach_after_cut(low_reach, position);
            end else begin
                reach_next = reach_from(distance, 1'b1);
            end
        end
    endfunction

    // Reset needs no value here: the reach bits follow the count within two cycles
    always @(posedge clk) begin
        reach_min <= reach_next(min_size, count, valid, last, any_cut, first);
        reach_normal <= reach_next(normal_size, count, valid, last, any_cut, first);
        reach_max <= reach_next(max_size, count, valid, last, any_cut, first);
    end

endmodule
