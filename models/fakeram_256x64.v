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
    integer          fault_bit;
    integer          i;
    string           fault_path;
    string           own_path;

    // Drop escapes, spaces and the "u_" that starts an instance name
    // Netlists flatten and rename instances, as "\u_u_gear_5.u_macro ", so the path is
    // compared without them.
    function automatic string plain_path(input string path);
        string result;
        int    index;
        bit    name_start;
        result = "";
        name_start = 1'b1;
        index = 0;
        while (index < path.len()) begin
            if (path[index] == "\\" || path[index] == " ") begin
                index = index + 1;
            end else if (name_start && index + 1 < path.len() && path[index] == "u" && path[index + 1] == "_") begin
                index = index + 2;
            end else begin
                result = {result, path.substr(index, index)};
                name_start = (path[index] == ".");
                index = index + 1;
            end
        end
        return result;
    endfunction

    // Set a stuck-at-1 read bit when +mem_fault names the end of this instance's path
    initial begin
        fault_mask = 64'd0;
        fault_bit = 0;
        if ($value$plusargs("mem_fault=%s", fault_path)) begin
            if (!$value$plusargs("mem_fault_bit=%d", fault_bit)) begin
                fault_bit = 0;
            end
            fault_path = plain_path(fault_path);
            own_path = plain_path($sformatf("%m"));
            if (fault_path.len() > 0 && own_path.len() >= fault_path.len()
                && own_path.substr(own_path.len() - fault_path.len(), own_path.len() - 1) == fault_path
                && (own_path.len() == fault_path.len() || own_path[own_path.len() - fault_path.len() - 1] == ".")) begin
                fault_mask[fault_bit] = 1'b1;
                $display("%s: %m reads bit %0d stuck at 1", "fakeram_256x64", fault_bit);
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
