// Register ring root

module chk_ring_root (
    input             ring_clk,
    input             ring_rst_n,
    input             req_valid,
    input             req_write,
    input      [15:0] req_addr,
    input      [31:0] req_wdata,
    output reg        req_ready,
    output reg        rsp_valid,
    output reg [31:0] rsp_rdata,
    output reg        rsp_error,
    output reg        out_valid,
    output     [15:0] out_data,
    input             in_valid,
    input      [15:0] in_data
);

    localparam [1:0] KIND_READ = 2'd1;
    localparam [1:0] KIND_WRITE = 2'd2;
    localparam [1:0] KIND_RESPONSE = 2'd3;

    // Identity register
    // REVISION must follow the layout: a metal change that moves a bit to the other tie cell
    // changes the bit here too, so that the RTL and the netlists stay equal.
    localparam [15:0] ID_ADDRESS = 16'h0006;
    localparam [23:0] BLOCK = 24'h43484B;
    localparam [7:0]  REVISION = 8'h07;

    reg        waiting;
    reg [1:0]  flit;
    reg [63:0] frame;
    reg        write;
    reg [7:0]  ring_time;

    wire accept = req_valid & req_ready;
    wire broadcast = req_addr[15:12] == 4'hF;
    wire refuse = broadcast & ~req_write;
    wire receive = waiting & in_valid;
    wire identity = req_addr == ID_ADDRESS;
    wire [15:0] header = {req_write ? KIND_WRITE : KIND_READ, broadcast, 1'b0, req_addr[15:12], ring_time};

    // Take each revision bit from its own pair of tie cells
    wire [7:0] revision;

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_revision
            chk_revision_bit #(
                .VALUE(REVISION[index])
            ) u_bit (
                .value(revision[index])
            );
        end
    endgenerate

    // Send flit 0 first and shift the returning frame in behind it
    wire [63:0] arrived = {in_data, frame[63:16]};
    wire [1:0]  arrived_kind = arrived[15:14];
    wire        arrived_broadcast = arrived[13];
    wire        arrived_error = arrived[12];

    assign out_data = frame[15:0];

    // Stamp each request with the ring_clk count, which every station keeps too
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_time <= 8'h00;
        end else begin
            ring_time <= ring_time + 8'd1;
        end
    end

    // Sequence one request at a time
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            req_ready <= 1'b0;
            rsp_valid <= 1'b0;
            out_valid <= 1'b0;
            waiting <= 1'b0;
            flit <= 2'd0;
        end else begin
            rsp_valid <= 1'b0;
            if (accept) begin
                if (refuse || identity) begin
                    rsp_valid <= 1'b1;
                end else begin
                    req_ready <= 1'b0;
                    out_valid <= 1'b1;
                    flit <= 2'd0;
                end
            end else if (out_valid) begin
                flit <= flit + 2'd1;
                if (flit == 2'd3) begin
                    out_valid <= 1'b0;
                    waiting <= 1'b1;
                end
            end else if (receive) begin
                flit <= flit + 2'd1;
                if (flit == 2'd3) begin
                    waiting <= 1'b0;
                    rsp_valid <= 1'b1;
                    req_ready <= 1'b1;
                end
            end else if (!waiting) begin
                req_ready <= 1'b1;
            end
        end
    end

    // Build the frame and the response
    // A read to address 15 is refused here at once, since no station answers it. ID is
    // answered here as well, so that it reads while the core domain is still in reset.
    always @(posedge ring_clk) begin
        if (accept) begin
            frame <= {req_wdata, req_addr, header};
            write <= req_write;
            rsp_rdata <= identity && !req_write ? {BLOCK, revision} : 32'd0;
        end else if (out_valid || receive) begin
            frame <= arrived;
        end
        if (receive && flit == 2'd3) begin
            if (arrived_kind == KIND_RESPONSE) begin
                rsp_rdata <= write ? 32'd0 : arrived[63:32];
            end else begin
                rsp_rdata <= 32'd0;
            end
        end
    end

    // Keep the response's error flag known from reset
    // A refused request answers with the error set at acceptance, and ID without it.
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            rsp_error <= 1'b0;
        end else if (accept) begin
            rsp_error <= ~identity;
        end else if (receive && flit == 2'd3) begin
            if (arrived_kind == KIND_RESPONSE)
                rsp_error <= arrived_error;
            else
                rsp_error <= ~arrived_broadcast | arrived_error;
        end
    end

endmodule
