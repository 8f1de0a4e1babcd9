// Descriptor queue

module chk_lane_queue (
    input         clk,
    input         scan_en,
    input         rst_n,
    input         mbist_mode,
    input         first_valid,
    input         first_last,
    input         first_forced,
    input  [16:0] first_length,
    input  [39:0] first_end,
    input         tail_valid,
    input  [2:0]  tail_length,
    input  [39:0] tail_end,
    input         desc_ready,
    input  [63:0] fifo_rdata,
    output        fifo_ren,
    output [6:0]  fifo_raddr,
    output        fifo_wen,
    output [6:0]  fifo_waddr,
    output [63:0] fifo_wdata,
    output [63:0] desc_tdata,
    output        desc_tvalid,
    output [7:0]  fifo_level,
    output        places_short
);

    reg        out_valid;
    reg [63:0] out_data;
    reg        hold_valid;
    reg [58:0] hold;
    reg [7:0]  stored;
    reg        fetched;
    reg [6:0]  write_pointer;
    reg [6:0]  read_pointer;

    function [63:0] word;
        input [58:0] fields;
        begin
            word = {3'b000, fields, 2'b00};
        end
    endfunction

    wire [58:0] first_fields = {first_last, first_forced, first_length, first_end};
    wire [58:0] tail_fields = {2'b10, 14'd0, tail_length, tail_end};

    // Refill the output register in order: FIFO, hold register, new descriptor
    wire out_free = ~out_valid | desc_ready;
    wire fifo_busy = (stored != 8'd0) | fetched;
    wire out_from_fifo = out_free & fetched;
    wire out_from_hold = out_free & ~fifo_busy & hold_valid;
    wire out_from_first = out_free & ~fifo_busy & ~hold_valid & first_valid;

    // The FIFO takes the oldest of the hold register and the new descriptor
    wire hold_to_fifo = hold_valid & ~out_from_hold;
    wire first_waits = first_valid & ~out_from_first;
    wire both_wait = hold_to_fifo & first_waits;
    wire write = (hold_to_fifo | first_waits) & ~stored[7];
    wire read = (stored != 8'd0) & (~fetched | out_from_fifo);

    assign fifo_wen = write;
    assign fifo_waddr = write_pointer;
    assign fifo_wdata = word(hold_to_fifo ? hold : first_fields);
    assign fifo_ren = read;
    assign fifo_raddr = read_pointer;

    // Gate the output word and the hold register with their loads
    wire out_data_clk;
    wire hold_clk;

    chk_clock_gate u_out_data_gate (
        .clk        (clk),
        .enable     (out_from_fifo | mbist_mode | out_from_hold | out_from_first),
        .test_enable(scan_en),
        .gated_clk  (out_data_clk)
    );

    chk_clock_gate u_hold_gate (
        .clk        (clk),
        .enable     (both_wait | tail_valid),
        .test_enable(scan_en),
        .gated_clk  (hold_clk)
    );

    // Output register
    // In memory BIST it captures every FIFO read for the compare.
    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (out_free) begin
            out_valid <= out_from_fifo | out_from_hold | out_from_first;
        end
    end

    always @(posedge out_data_clk) begin
        if (out_from_fifo || mbist_mode) begin
            out_data <= fifo_rdata;
        end else if (out_from_hold) begin
            out_data <= word(hold);
        end else if (out_from_first) begin
            out_data <= word(first_fields);
        end
    end

    // Hold register
    always @(posedge clk) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
        end else begin
            hold_valid <= tail_valid | both_wait;
        end
    end

    always @(posedge hold_clk) begin
        if (both_wait) begin
            hold <= first_fields;
        end else if (tail_valid) begin
            hold <= tail_fields;
        end
    end

    // FIFO pointers and fill
    always @(posedge clk) begin
        if (!rst_n) begin
            stored <= 8'd0;
            fetched <= 1'b0;
            write_pointer <= 7'd0;
            read_pointer <= 7'd0;
        end else begin
            stored <= stored + {7'd0, write} - {7'd0, read};
            fetched <= read | (fetched & ~out_from_fifo);
            if (write) begin
                write_pointer <= write_pointer + 7'd1;
            end
            if (read) begin
                read_pointer <= read_pointer + 7'd1;
            end
        end
    end

    assign desc_tdata = out_data;
    assign desc_tvalid = out_valid;
    assign fifo_level = stored + {7'd0, fetched};

    // Places taken, counting the descriptors decided in this cycle
    wire [7:0] taken = stored + {7'd0, fetched} + {7'd0, out_valid} + {7'd0, hold_valid}
                     + {7'd0, first_valid} + {7'd0, tail_valid};

    assign places_short = taken > 8'd122;

endmodule
