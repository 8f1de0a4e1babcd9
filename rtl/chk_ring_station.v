// Register ring station

module chk_ring_station #(
    parameter SERVES_BROADCAST = 0,
    parameter TIME_LAG = 0
) (
    input         ring_clk,
    input         ring_rst_n,
    input         in_valid,
    input  [15:0] in_data,
    output        out_valid,
    output [15:0] out_data,

    input         clk,
    input         scan_en,
    input         core_rst_n,
    output        core_req,
    output        core_write,
    output [11:0] core_addr,
    output [31:0] core_wdata,
    input         core_done,
    input  [31:0] core_rdata,
    input         core_error
);

    localparam KIND_READ = 2'd1;
    localparam KIND_WRITE = 2'd2;
    localparam KIND_RESPONSE = 2'd3;

    localparam IDLE = 3'd0;
    localparam RECEIVE = 3'd1;
    localparam REQUEST = 3'd2;
    localparam RELEASE = 3'd3;
    localparam SEND = 3'd4;

    // A core reset seen at the second ring_clk edge after the take, or later, cuts the
    // request. The samples before it still show the reset as it stood before the take,
    // behind the top's synchroniser, the lane's edge register and this station's own.
    localparam [8:0] RESET_SAMPLE_DELAY = 9'd3;

    reg  [2:0]  state;
    reg  [1:0]  in_flit;
    reg  [1:0]  send_flit;
    reg         frame_write;
    reg         frame_broadcast;
    reg         frame_error;
    reg  [3:0]  frame_hops;
    reg  [7:0]  frame_stamp;
    reg  [7:0]  ring_time;
    reg  [7:0]  reset_age;
    reg  [15:0] frame_addr;
    reg  [31:0] frame_data;
    reg         request;
    reg         out_valid_q;
    reg  [15:0] out_data_q;

    reg         request_seen;
    reg         acknowledge;
    reg  [31:0] rdata_hold;
    reg         error_hold;

    wire        request_core;
    wire        acknowledge_ring;
    wire        core_ready_ring;

    // Crossings
    chk_sync #(
        .WIDTH(1)
    ) u_request_sync (
        .clk(clk),
        .d  (request),
        .q  (request_core)
    );

    chk_sync #(
        .WIDTH(1)
    ) u_acknowledge_sync (
        .clk(ring_clk),
        .d  (acknowledge),
        .q  (acknowledge_ring)
    );

    chk_sync #(
        .WIDTH(1)
    ) u_core_reset_sync (
        .clk(ring_clk),
        .d  (core_rst_n),
        .q  (core_ready_ring)
    );

    // Decode flit 0
    wire [1:0] in_kind = in_data[15:14];
    wire       in_request = (in_kind == KIND_READ) | (in_kind == KIND_WRITE);
    wire       in_broadcast = in_data[13];
    wire [3:0] in_hops = in_data[11:8];
    wire       in_first = in_valid & (in_flit == 2'd0);
    wire       serve_broadcast = (SERVES_BROADCAST != 0) & (in_kind == KIND_WRITE);
    wire       serve = in_first & in_request & (in_broadcast ? serve_broadcast : (in_hops == 4'd0));
    wire       decrement = in_first & in_request & ~serve;

    // Age of the frame from the root's stamp
    // This station's count starts TIME_LAG cycles after the root's, when the ring reset ends.
    wire [7:0] frame_age = ring_time + TIME_LAG[7:0] - 8'd1 - frame_stamp;

    // Cut the request if the core domain was seen in reset since its take
    wire       reset_seen = ({1'b0, reset_age} + RESET_SAMPLE_DELAY) <= {1'b0, frame_age};
    wire       core_cut = ~core_ready_ring | reset_seen;

    // Select response flit
    reg  [15:0] send_data;
    wire [1:0]  send_kind = frame_broadcast ? KIND_WRITE : KIND_RESPONSE;

    always @(*) begin
        case (send_flit)
            2'd0: send_data = {send_kind, frame_broadcast, frame_error, frame_hops, frame_broadcast ? frame_stamp : 8'h00};
            2'd1: send_data = frame_addr;
            2'd2: send_data = frame_data[15:0];
            default: send_data = frame_data[31:16];
        endcase
    end

    // Count flits of the frame passing by
    always @(posedge ring_clk) begin
        if (!ring_rst_n || !in_valid) begin
            in_flit <= 2'd0;
        end else begin
            in_flit <= in_flit + 2'd1;
        end
    end

    // Count ring_clk cycles from the end of the ring reset, as the root does
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_time <= 8'h00;
        end else begin
            ring_time <= ring_time + 8'd1;
        end
    end

    // Count the cycles since the core domain was last seen in reset
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            reset_age <= 8'hFF;
        end else if (!core_ready_ring) begin
            reset_age <= 8'h00;
        end else if (!(&reset_age)) begin
            reset_age <= reset_age + 8'd1;
        end
    end

    // Ring side state machine
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            state <= IDLE;
            request <= 1'b0;
            out_valid_q <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    out_valid_q <= in_valid & ~serve;
                    if (serve) begin
                        state <= RECEIVE;
                    end
                end
                RECEIVE: begin
                    out_valid_q <= 1'b0;
                    if (in_flit == 2'd3) begin
                        state <= REQUEST;
                    end
                end
                REQUEST: begin
                    out_valid_q <= 1'b0;
                    if (core_cut) begin
                        request <= 1'b0;
                        state <= RELEASE;
                    end else if (!request) begin
                        request <= ~acknowledge_ring;
                    end else if (acknowledge_ring) begin
                        request <= 1'b0;
                        state <= RELEASE;
                    end
                end
                RELEASE: begin
                    out_valid_q <= 1'b0;
                    if (!acknowledge_ring) begin
                        state <= SEND;
                    end
                end
                default: begin
                    out_valid_q <= 1'b1;
                    if (send_flit == 2'd3) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Frame registers and outgoing flits
    always @(posedge ring_clk) begin
        if (state == IDLE) begin
            out_data_q <= decrement ? {in_data[15:12], in_hops - 4'd1, in_data[7:0]} : in_data;
            send_flit <= 2'd0;
        end else begin
            out_data_q <= send_data;
            send_flit <= (state == SEND) ? send_flit + 2'd1 : 2'd0;
        end

        if (serve) begin
            frame_stamp <= in_data[7:0];
            frame_write <= (in_kind == KIND_WRITE);
            frame_broadcast <= in_broadcast;
            frame_error <= in_data[12];
            frame_hops <= in_hops;
        end

        if (state == RECEIVE) begin
            if (in_flit == 2'd1) begin
                frame_addr <= in_data;
            end
            if (in_flit == 2'd2) begin
                frame_data[15:0] <= in_data;
            end
            if (in_flit == 2'd3) begin
                frame_data[31:16] <= in_data;
            end
        end

        // Take the result
        // A broadcast keeps its write data, because it is passed on as a request.
        if (state == REQUEST && core_cut) begin
            frame_error <= 1'b1;
            if (!frame_broadcast) begin
                frame_data <= 32'd0;
            end
        end else if (state == REQUEST && request && acknowledge_ring) begin
            frame_error <= frame_error | error_hold;
            if (!frame_broadcast) begin
                frame_data <= (frame_write || error_hold) ? 32'd0 : rdata_hold;
            end
        end
    end

    assign out_valid = out_valid_q;
    assign out_data = out_data_q;

    // Core side handshake
    always @(posedge clk) begin
        if (!core_rst_n) begin
            request_seen <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            request_seen <= request_core;
            if (core_done) begin
                acknowledge <= 1'b1;
            end else if (!request_core) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // Hold the result, clocked only at the answer
    wire hold_clk;

    chk_clock_gate u_hold_gate (
        .clk        (clk),
        .enable     (core_done),
        .test_enable(scan_en),
        .gated_clk  (hold_clk)
    );

    always @(posedge hold_clk) begin
        if (core_done) begin
            rdata_hold <= core_rdata;
            error_hold <= core_error;
        end
    end

    assign core_req = request_core & ~request_seen;
    assign core_write = frame_write;
    assign core_addr = frame_addr[11:0];
    assign core_wdata = frame_data;

endmodule
