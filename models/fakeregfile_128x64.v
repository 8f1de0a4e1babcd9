// Descriptor FIFO memory model

module fakeregfile_128x64 (
    rdata_out,
    raddr_in,
    waddr_in,
    wdata_in,
    wmask_in,
    wen_in,
    ren_in,
    wclk,
    rclk
);

    output reg [63:0] rdata_out;
    input      [6:0]  raddr_in;
    input      [6:0]  waddr_in;
    input      [63:0] wdata_in;
    input      [63:0] wmask_in;
    input             wen_in;
    input             ren_in;
    input             wclk;
    input             rclk;

    reg [63:0]       mem [0:127];
    reg [63:0]       fault_mask;
    reg [8*128-1:0]  fault_path;
    reg [8*256-1:0]  own_path;
    reg [8*256-1:0]  raw_path;
    integer          fault_bit;
    integer          length;
    integer          i;
    reg              matched;

    // Set a stuck-at-1 read bit when +mem_fault names the end of this instance's path
    initial begin
        fault_mask = 64'd0;
        fault_path = {8*128{1'b0}};
        fault_bit = 0;
        if ($value$plusargs("mem_fault=%s", fault_path)) begin
            if (!$value$plusargs("mem_fault_bit=%d", fault_bit)) begin
                fault_bit = 0;
            end
            $sformat(raw_path, "%m");

            // Drop the escapes of a netlist's flattened names, such as "\u_gear_5.u_macro "
            own_path = {8*256{1'b0}};
            length = 0;
            for (i = 0; i < 256; i = i + 1) begin
                if (raw_path[8*i +: 8] != "\\" && raw_path[8*i +: 8] != " ") begin
                    own_path[8*length +: 8] = raw_path[8*i +: 8];
                    length = length + 1;
                end
            end
            length = 0;
            for (i = 0; i < 128; i = i + 1) begin
                if (fault_path[8*i +: 8] != 8'd0) begin
                    length = i + 1;
                end
            end
            matched = (length > 0);
            for (i = 0; i < 128; i = i + 1) begin
                if (i < length && own_path[8*i +: 8] != fault_path[8*i +: 8]) begin
                    matched = 1'b0;
                end
            end
            if (matched && (own_path[8*length +: 8] == 8'd0 || own_path[8*length +: 8] == ".")) begin
                fault_mask[fault_bit] = 1'b1;
                $display("fakeregfile_128x64: %m reads bit %0d stuck at 1", fault_bit);
            end
        end
    end

    // Write the bits that the mask selects
    always @(posedge wclk) begin
        if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end else if (wen_in !== 1'b0) begin
            for (i = 0; i < 128; i = i + 1) begin
                mem[i] <= {64{1'bx}};
            end
        end
    end

    // Read
    // Reading the word being written gives an unknown word, since both clocks are one clock here.
    always @(posedge rclk) begin
        if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
            if (wen_in === 1'b1 && waddr_in == raddr_in) begin
                rdata_out <= {64{1'bx}};
            end else begin
                rdata_out <= mem[raddr_in] | fault_mask;
            end
        end else if (ren_in !== 1'b0) begin
            rdata_out <= {64{1'bx}};
        end
    end

endmodule
