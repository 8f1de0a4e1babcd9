// Stream ingress stage

module chk_ingress (
    input             clk,
    input             rst_n,
    input             mbist_mode,
    input      [63:0] s_tdata,
    input      [7:0]  s_tkeep,
    input             s_tlast,
    input             s_tvalid,
    output            s_tready,
    output reg [63:0] lane_tdata,
    output reg [7:0]  lane_tkeep,
    output reg        lane_tlast,
    output reg        lane_tvalid,
    input             lane_tready,
    output reg [3:0]  accepted_bytes
);

    reg        ready;
    reg        last_block;
    reg [1:0]  last_history;
    reg [63:0] skid_tdata;
    reg [7:0]  skid_tkeep;
    reg        skid_tlast;
    reg        skid_valid;

    // Gate ready with the file-end throttle
    // Keep this to one gate after the port, because tlast arrives late in the cycle.
    assign s_tready = ready & ~(s_tlast & last_block);

    wire take = s_tvalid & s_tready;
    wire load = ~lane_tvalid | lane_tready;
    wire skid_next = ~load & (skid_valid | take);

    // Count bytes of the beat taken
    reg [3:0] last_bytes;
    always @* begin
        casez (s_tkeep)
            8'b???????0: last_bytes = 4'd0;
            8'b??????01: last_bytes = 4'd1;
            8'b?????011: last_bytes = 4'd2;
            8'b????0111: last_bytes = 4'd3;
            8'b???01111: last_bytes = 4'd4;
            8'b??011111: last_bytes = 4'd5;
            8'b?0111111: last_bytes = 4'd6;
            8'b01111111: last_bytes = 4'd7;
            default:     last_bytes = 4'd8;
        endcase
    end

    always @(posedge clk) begin
        if (!take)
            accepted_bytes <= 4'd0;
        else if (s_tlast)
            accepted_bytes <= last_bytes;
        else
            accepted_bytes <= 4'd8;
    end

    // Track file ends of the three previous cycles
    always @(posedge clk) begin
        if (!rst_n) begin
            last_history <= 2'b00;
            last_block <= 1'b0;
        end else begin
            last_history <= {last_history[0], take & s_tlast};
            last_block <= (take & s_tlast) | last_history[0] | last_history[1];
        end
    end

    // Hold ready low in reset, in BIST and while the skid register is full
    always @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
            lane_tvalid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            ready <= ~mbist_mode & ~skid_next;
            skid_valid <= skid_next;
            if (load)
                lane_tvalid <= skid_valid | take;
        end
    end

    // Fill the ingress register from the skid or the port
    always @(posedge clk) begin
        if (load) begin
            if (skid_valid) begin
                lane_tdata <= skid_tdata;
                lane_tkeep <= skid_tkeep;
                lane_tlast <= skid_tlast;
            end else begin
                lane_tdata <= s_tdata;
                lane_tkeep <= s_tkeep;
                lane_tlast <= s_tlast;
            end
        end
        if (!skid_valid) begin
            skid_tdata <= s_tdata;
            skid_tkeep <= s_tkeep;
            skid_tlast <= s_tlast;
        end
    end

endmodule
