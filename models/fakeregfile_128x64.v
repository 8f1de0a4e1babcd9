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
                $display("%s: %m reads bit %0d stuck at 1", "fakeregfile_128x64", fault_bit);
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
