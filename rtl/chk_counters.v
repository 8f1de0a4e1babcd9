// Per-stream counters

module chk_counters (
    input              clk,
    input              rst_n,
    input      [15:0]  accepted_bytes,
    input              m_axis_tvalid,
    input              m_axis_tready,
    input      [1:0]   m_axis_stream,
    input              m_axis_forced,
    input              m_axis_last,
    input      [3:0]   clear,
    output reg [191:0] bytes,
    output reg [127:0] chunks,
    output reg [127:0] forced,
    output reg [127:0] files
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

    // Count, letting a clear win over an increment
    always @(posedge clk) begin
        for (stream = 0; stream < 4; stream = stream + 1) begin
            if (!rst_n || clear[stream]) begin
                bytes[48 * stream +: 48] <= 48'd0;
                chunks[32 * stream +: 32] <= 32'd0;
                forced[32 * stream +: 32] <= 32'd0;
                files[32 * stream +: 32] <= 32'd0;
            end else begin
                bytes[48 * stream +: 48] <= bytes[48 * stream +: 48] + {44'd0, accepted_bytes[4 * stream +: 4]};
                if (chunk_step[stream])
                    chunks[32 * stream +: 32] <= chunks[32 * stream +: 32] + 32'd1;
                if (forced_step[stream])
                    forced[32 * stream +: 32] <= forced[32 * stream +: 32] + 32'd1;
                if (file_step[stream])
                    files[32 * stream +: 32] <= files[32 * stream +: 32] + 32'd1;
            end
        end
    end

endmodule
