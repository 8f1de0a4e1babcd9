// Descriptor arbiter and output stage

module chk_arbiter (
    input              clk,
    input              rst_n,
    input      [3:0]   desc_tvalid,
    input      [255:0] desc_tdata,
    output     [3:0]   desc_tready,
    output reg [63:0]  m_axis_tdata,
    output reg         m_axis_tvalid,
    input              m_axis_tready
);

    reg [1:0]  pointer;
    reg [3:0]  granted;
    reg [63:0] skid_tdata;
    reg        skid_valid;

    // Pass over the lane granted in the previous cycle
    // The lane still shows that descriptor for one cycle, because its ready has a latency of one.
    wire [3:0] request = desc_tvalid & ~granted & {4{rst_n & ~skid_valid}};

    // Pick the first request after the pointer
    reg [3:0] grant;
    reg [1:0] grant_lane;
    reg [1:0] candidate;
    integer   step;
    always @* begin
        grant = 4'b0000;
        grant_lane = 2'd0;
        candidate = 2'd0;
        for (step = 3; step >= 0; step = step - 1) begin
            candidate = pointer + 2'd1 + step[1:0];
            if (request[candidate]) begin
                grant = 4'b0001 << candidate;
                grant_lane = candidate;
            end
        end
    end

    assign desc_tready = grant;

    // Check the descriptor port's ready latency
    always @(posedge clk) begin
        if (rst_n)
            assert ((desc_tready & granted) == 4'b0000);
    end

    // Select the granted descriptor and write its stream field
    reg [63:0] granted_tdata;
    integer    lane;
    always @* begin
        granted_tdata = 64'd0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (grant[lane])
                granted_tdata = granted_tdata | {desc_tdata[64 * lane + 2 +: 62], lane[1:0]};
        end
    end

    wire incoming = |grant;
    wire drain = ~m_axis_tvalid | m_axis_tready;

    // Advance the round robin
    always @(posedge clk) begin
        if (!rst_n) begin
            pointer <= 2'd3;
            granted <= 4'b0000;
        end else begin
            granted <= grant;
            if (incoming)
                pointer <= grant_lane;
        end
    end

    // Keep the output and skid registers
    // The arbiter looks only at the skid register, so m_axis_tready reaches no grant.
    always @(posedge clk) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (drain) begin
            m_axis_tvalid <= skid_valid | incoming;
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= skid_valid | incoming;
        end
    end

    always @(posedge clk) begin
        if (drain)
            m_axis_tdata <= skid_valid ? skid_tdata : granted_tdata;
        if (!skid_valid)
            skid_tdata <= granted_tdata;
    end

endmodule
