// Per-stream counters

module chk_counters (
    input              clk,
    input              scan_en,
    input              rst_n,
    input      [15:0]  accepted_bytes,
    input              m_axis_tvalid,
    input              m_axis_tready,
    input      [1:0]   m_axis_stream,
    input              m_axis_forced,
    input              m_axis_last,
    input      [3:0]   clear,
    output     [191:0] bytes,
    output     [127:0] chunks,
    output     [127:0] forced,
    output     [127:0] files
);

    // Register each descriptor sent, decoded by stream
    // Beats reach the counters one edge after acceptance as well, so reads and clears stay in step.
    reg [3:0] chunk_step;
    reg [3:0] forced_step;
    reg [3:0] file_step;
    integer   stream;
    always @(posedge clk) begin
        for (stream = 0; stream < 4; stream = stream + 1) begin
            chunk_step[stream] <= m_axis_tvalid & m_axis_tready & (m_axis_stream == stream[1:0]);
            forced_step[stream] <= m_axis_tvalid & m_axis_tready & (m_axis_stream == stream[1:0]) & m_axis_forced;
            file_step[stream] <= m_axis_tvalid & m_axis_tready & (m_axis_stream == stream[1:0]) & m_axis_last;
        end
    end

    // Count each stream, letting a clear win over an increment
    // The byte count is split at bit 7. The low part changes with almost every beat and stays
    // on clk, and the upper part is clocked only when the low part carries into it.
    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_stream
            reg  [6:0]  bytes_lower;
            reg  [40:0] bytes_upper;
            reg  [31:0] chunk_count;
            reg  [31:0] forced_count;
            reg  [31:0] file_count;
            wire [7:0]  lower_sum = {1'b0, bytes_lower} + {4'd0, accepted_bytes[4 * s +: 4]};
            wire        carry = lower_sum[7];
            wire        count_clk;
            wire        upper_clk;

            // Gate the descriptor counts and the upper byte count
            // A forced or last descriptor is also a chunk, so chunk_step covers all three loads.
            chk_clock_gate u_count_gate (
                .clk        (clk),
                .enable     (chunk_step[s] | ~rst_n | clear[s]),
                .test_enable(scan_en),
                .gated_clk  (count_clk)
            );

            chk_clock_gate u_upper_gate (
                .clk        (clk),
                .enable     (carry | ~rst_n | clear[s]),
                .test_enable(scan_en),
                .gated_clk  (upper_clk)
            );

            always @(posedge clk) begin
                if (!rst_n || clear[s]) begin
                    bytes_lower <= 7'd0;
                end else begin
                    bytes_lower <= lower_sum[6:0];
                end
            end

            always @(posedge upper_clk) begin
                if (!rst_n || clear[s]) begin
                    bytes_upper <= 41'd0;
                end else begin
                    bytes_upper <= carry ? bytes_upper + 41'd1 : bytes_upper;
                end
            end

            always @(posedge count_clk) begin
                if (!rst_n || clear[s]) begin
                    chunk_count <= 32'd0;
                    forced_count <= 32'd0;
                    file_count <= 32'd0;
                end else begin
                    if (chunk_step[s])
                        chunk_count <= chunk_count + 32'd1;
                    if (forced_step[s])
                        forced_count <= forced_count + 32'd1;
                    if (file_step[s])
                        file_count <= file_count + 32'd1;
                end
            end

            assign bytes[48 * s +: 48] = {bytes_upper, bytes_lower};
            assign chunks[32 * s +: 32] = chunk_count;
            assign forced[32 * s +: 32] = forced_count;
            assign files[32 * s +: 32] = file_count;
        end
    endgenerate

endmodule
