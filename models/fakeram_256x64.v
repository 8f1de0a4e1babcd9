// Gear table memory model

module fakeram_256x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [63:0] rd_out;
    input      [7:0]  addr_in;
    input             we_in;
    input      [63:0] wd_in;
    input             clk;
    input             ce_in;

    reg [63:0]       mem [0:255];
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
                $display("fakeram_256x64: %m reads bit %0d stuck at 1", fault_bit);
            end
        end
    end

    // Read or write
    // An unknown control spoils what it could reach.
    always @(posedge clk) begin
        if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
            mem[addr_in] <= wd_in;
        end else if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
            rd_out <= mem[addr_in] | fault_mask;
        end else if (ce_in !== 1'b0) begin
            rd_out <= {64{1'bx}};
            if (we_in !== 1'b0) begin
                for (i = 0; i < 256; i = i + 1) begin
                    mem[i] <= {64{1'bx}};
                end
            end
        end
    end

endmodule
