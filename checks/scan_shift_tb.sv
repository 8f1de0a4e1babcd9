// Scan shift and scan exit testbench

`timescale 1ps/1ps

module scan_shift_tb;

    localparam int CHAINS = 48;
    localparam int LANE_CHAINS = 10;
    localparam int MAX_SHIFT = 1024;
    // A shift is judged over at least this many bits, so that a random pattern cannot match
    // at a wrong length by chance.
    localparam int WINDOW = 96;
    localparam int SHIFT_HALF_PS = 2500;
    localparam int CLK_HIGH_PS = 444;
    localparam int CLK_LOW_PS = 445;
    localparam int RING_HALF_PS = 5000;
    localparam int CORE_RESET_CLK = 64;
    localparam int CORE_RESET_RING = 4;
    localparam int RING_RESET_RING = 8;
    localparam int RING_RESET_CLK = 16;
    localparam int RESPONSE_TIMEOUT = 200;

    // Ports
    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic [63:0] s_tdata [4];
    logic [7:0]  s_tkeep [4];
    logic [3:0]  s_tlast = '0;
    logic [3:0]  s_tvalid = '0;
    wire  [3:0]  s_tready;
    wire  [63:0] m_axis_tdata;
    wire         m_axis_tvalid;
    logic        m_axis_tready = 1'b1;
    logic        ring_req_valid = 1'b0;
    logic        ring_req_write = 1'b0;
    logic [15:0] ring_req_addr = '0;
    logic [31:0] ring_req_wdata = '0;
    wire         ring_req_ready;
    wire         ring_rsp_valid;
    wire  [31:0] ring_rsp_rdata;
    wire         ring_rsp_error;
    logic        test_mode = 1'b1;
    logic        mbist_mode = 1'b0;
    logic        scan_en = 1'b1;
    logic [47:0] scan_in = '0;
    wire  [47:0] scan_out;

    chk_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .s0_axis_tdata  (s_tdata[0]),
        .s0_axis_tkeep  (s_tkeep[0]),
        .s0_axis_tlast  (s_tlast[0]),
        .s0_axis_tvalid (s_tvalid[0]),
        .s0_axis_tready (s_tready[0]),
        .s1_axis_tdata  (s_tdata[1]),
        .s1_axis_tkeep  (s_tkeep[1]),
        .s1_axis_tlast  (s_tlast[1]),
        .s1_axis_tvalid (s_tvalid[1]),
        .s1_axis_tready (s_tready[1]),
        .s2_axis_tdata  (s_tdata[2]),
        .s2_axis_tkeep  (s_tkeep[2]),
        .s2_axis_tlast  (s_tlast[2]),
        .s2_axis_tvalid (s_tvalid[2]),
        .s2_axis_tready (s_tready[2]),
        .s3_axis_tdata  (s_tdata[3]),
        .s3_axis_tkeep  (s_tkeep[3]),
        .s3_axis_tlast  (s_tlast[3]),
        .s3_axis_tvalid (s_tvalid[3]),
        .s3_axis_tready (s_tready[3]),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_req_valid (ring_req_valid),
        .ring_req_write (ring_req_write),
        .ring_req_addr  (ring_req_addr),
        .ring_req_wdata (ring_req_wdata),
        .ring_req_ready (ring_req_ready),
        .ring_rsp_valid (ring_rsp_valid),
        .ring_rsp_rdata (ring_rsp_rdata),
        .ring_rsp_error (ring_rsp_error),
        .test_mode      (test_mode),
        .mbist_mode     (mbist_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Clocks
    // A clock parks low at the end of its cycle while clocks_run is low, so that both restart
    // in phase when the periods change.
    int  clk_high = SHIFT_HALF_PS;
    int  clk_low = SHIFT_HALF_PS;
    int  ring_high = SHIFT_HALF_PS;
    int  ring_low = SHIFT_HALF_PS;
    bit  clocks_run = 1'b1;
    bit  clk_parked = 1'b0;
    bit  ring_parked = 1'b0;

    always begin
        if (!clocks_run) begin
            clk_parked = 1'b1;
            wait (clocks_run);
            clk_parked = 1'b0;
        end
        #clk_low clk = 1'b1;
        #clk_high clk = 1'b0;
    end

    always begin
        if (!clocks_run) begin
            ring_parked = 1'b1;
            wait (clocks_run);
            ring_parked = 1'b0;
        end
        #ring_low ring_clk = 1'b1;
        #ring_high ring_clk = 1'b0;
    end

    task automatic park_clocks();
        clocks_run = 1'b0;
        wait (clk_parked && ring_parked);
    endtask

    task automatic run_clocks(int new_clk_high, int new_clk_low, int new_ring_half);
        clk_high = new_clk_high;
        clk_low = new_clk_low;
        ring_high = new_ring_half;
        ring_low = new_ring_half;
        clocks_run = 1'b1;
    endtask

    // Results
    int passed = 0;
    int failed = 0;

    function automatic void judge(string name, bit ok, string detail);
        if (ok) begin
            passed++;
            $display("PASS %s: %s", name, detail);
        end else begin
            failed++;
            $display("FAIL %s: %s", name, detail);
        end
    endfunction

    function automatic void finish();
        $display("scan_shift: %0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "scan_shift failed");
        $finish;
    endfunction

    // Chain tables
    int lane_length [LANE_CHAINS];
    int lane_inversions [LANE_CHAINS];
    int chain_length [CHAINS];
    int chain_inversions [CHAINS];
    int unchained [2];
    int level_flops [2];

    // Read one table written by checks/scan_netlist.tcl into the arrays of its level
    task automatic read_table(string path, bit is_lane);
        int file;
        int count;
        string word;
        int chain;
        int length;
        int inversions;
        int lane_chain;
        int rows = 0;
        string line;

        file = $fopen(path, "r");
        if (file == 0) $fatal(1, "cannot open the chain table %s", path);
        while ($fgets(line, file) != 0) begin
            if (line.len() < 2 || line.substr(0, 1) == "//") continue;
            count = $sscanf(line, "%s %d %d %d %d", word, chain, length, inversions, lane_chain);
            if (word == "chain" && count == 5 && chain >= 0 && chain < CHAINS) begin
                if (is_lane) begin
                    if (chain >= LANE_CHAINS) $fatal(1, "lane chain %0d in %s", chain, path);
                    lane_length[chain] = length;
                    lane_inversions[chain] = inversions;
                end else begin
                    chain_length[chain] = length;
                    chain_inversions[chain] = inversions;
                    // A lane chain counts its lane's flops and inversions too
                    if (lane_chain >= 0) begin
                        chain_length[chain] = (length < 0 || lane_length[lane_chain] < 0) ? -1 : lane_length[lane_chain];
                        chain_inversions[chain] = inversions + lane_inversions[lane_chain];
                    end
                end
                rows++;
            end else if (word == "unchained" && count >= 3) begin
                unchained[is_lane] = chain;
                level_flops[is_lane] = length;
            end else begin
                $fatal(1, "unparsed line in %s: %s", path, line);
            end
        end
        $fclose(file);
        if (rows != (is_lane ? LANE_CHAINS : CHAINS)) $fatal(1, "%s lists %0d chains", path, rows);
    endtask

    // Shift patterns and what each scan output showed before each rising edge
    bit   pattern [CHAINS][MAX_SHIFT];
    logic observed [CHAINS][MAX_SHIFT];

    // Check whether the output of a chain is its pattern delayed by shift cycles, with the polarity
    function automatic bit repeats(int chain, int shift, int polarity, int cycles);
        for (int k = shift; k < cycles; k++) begin
            if (observed[chain][k] !== (pattern[chain][k - shift] ^ polarity[0])) return 1'b0;
        end
        return 1'b1;
    endfunction

    // Watch the ports while scan is left and the resets are held
    bit watch_core = 1'b0;
    bit watch_ring = 1'b0;
    bit watch_descriptor = 1'b0;
    int core_edges = 0;
    int ring_edges = 0;
    int accepted = 0;
    int responses = 0;
    int descriptors = 0;

    always @(posedge clk) begin
        if (watch_core) begin
            core_edges++;
            for (int stream = 0; stream < 4; stream++) begin
                if (s_tvalid[stream] && s_tready[stream] !== 1'b0) begin
                    accepted++;
                    if (accepted <= 4) $display("ERROR at %0t ps: s%0d_axis_tready is %b in reset", $time, stream, s_tready[stream]);
                end
            end
        end
        if (watch_descriptor && m_axis_tvalid !== 1'b0) begin
            descriptors++;
            if (descriptors <= 4) $display("ERROR at %0t ps: m_axis_tvalid is %b", $time, m_axis_tvalid);
        end
    end

    always @(posedge ring_clk) begin
        if (watch_ring) begin
            ring_edges++;
            if (ring_rsp_valid !== 1'b0) begin
                responses++;
                if (responses <= 4) $display("ERROR at %0t ps: ring_rsp_valid is %b unrequested", $time, ring_rsp_valid);
            end
        end
    end

    // Read a register through the ring
    task automatic ring_read(input logic [15:0] address, output logic [31:0] data, output logic error, output bit answered);
        int waited = 0;
        @(negedge ring_clk);
        ring_req_valid = 1'b1;
        ring_req_write = 1'b0;
        ring_req_addr = address;
        do begin
            @(posedge ring_clk);
            waited++;
        end while (ring_req_ready !== 1'b1 && waited < RESPONSE_TIMEOUT);
        @(negedge ring_clk);
        ring_req_valid = 1'b0;
        answered = 1'b0;
        data = 'x;
        error = 1'bx;
        while (!answered && waited < RESPONSE_TIMEOUT) begin
            @(posedge ring_clk);
            waited++;
            if (ring_rsp_valid === 1'b1) begin
                answered = 1'b1;
                data = ring_rsp_rdata;
                error = ring_rsp_error;
            end
        end
    endtask

    // Reset values of the lane registers
    localparam int REGISTERS = 10;
    localparam logic [11:0] REGISTER_OFFSET [REGISTERS] = '{12'h000, 12'h001, 12'h002, 12'h004, 12'h005,
                                                            12'h006, 12'h007, 12'h008, 12'h00C, 12'h00D};
    localparam logic [31:0] REGISTER_RESET [REGISTERS] = '{32'd2048, 32'd8192, 32'd65536, 32'h0, 32'h0000_FFFE,
                                                           32'h0, 32'h0000_FFE0, 32'h0, 32'h0, 32'h0};
    localparam string REGISTER_NAME [REGISTERS] = '{"MIN_SIZE", "NORMAL_SIZE", "MAX_SIZE", "MASK_STRICT_LO",
                                                    "MASK_STRICT_HI", "MASK_LOOSE_LO", "MASK_LOOSE_HI", "STATUS",
                                                    "GEAR_STAGE", "GEAR_READ_SEL"};

    int seed = 1;
    int rounds = 4;
    int cycles;
    int longest;
    string lane_table;
    string top_table;

    // Shift a random pattern through every chain and find where each output repeats it
    task automatic shift_chains(int round);
        foreach (pattern[chain, k]) pattern[chain][k] = 1'($urandom_range(1));
        $display("scan_shift: round %0d, shifting %0d cycles through %0d chains at %0d ps", round, cycles, CHAINS, 2 * SHIFT_HALF_PS);
        for (int k = 0; k < cycles; k++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                observed[chain][k] = scan_out[chain];
                scan_in[chain] = pattern[chain][k];
            end
            if (k % 100 == 0) $display("scan_shift: cycle %0d of %0d at %0t ps", k, cycles, $time);
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic string found = "";
            automatic int hits = 0;
            automatic int hit_shift = -1;
            automatic int hit_polarity = -1;
            for (int shift = 0; shift <= cycles - WINDOW; shift++) begin
                for (int polarity = 0; polarity < 2; polarity++) begin
                    if (repeats(chain, shift, polarity, cycles)) begin
                        hits++;
                        hit_shift = shift;
                        hit_polarity = polarity;
                        found = {found, $sformatf(" %0d%s", shift, polarity != 0 ? "~" : "")};
                    end
                end
            end
            judge($sformatf("round%0d_chain%0d", round, chain),
                  chain_length[chain] >= 0 && hits == 1 && hit_shift == chain_length[chain] && hit_polarity == chain_inversions[chain] % 2,
                  $sformatf("%0d flops and %0d inversions traced, pattern seen after {%s } cycles (~ inverted)",
                            chain_length[chain], chain_inversions[chain], found));
        end
    endtask

    // Leave scan with a beat offered on every stream
    // The ports are judged from the third edge of each clock on, because the first edge still
    // shows the shifted state and the lanes register the reset once more.
    task automatic leave_scan(int round);
        accepted = 0;
        responses = 0;
        descriptors = 0;
        core_edges = 0;
        ring_edges = 0;
        @(negedge clk);
        scan_en = 1'b0;
        for (int stream = 0; stream < 4; stream++) begin
            s_tvalid[stream] = 1'b1;
            s_tdata[stream] = {$urandom, $urandom};
            s_tkeep[stream] = 8'hFF;
        end
        $display("scan_shift: scan_en low at %0t ps, a beat offered on every stream", $time);
        fork
            begin repeat (2) @(posedge clk); @(negedge clk); watch_core = 1'b1; watch_descriptor = 1'b1; end
            begin repeat (2) @(posedge ring_clk); @(negedge ring_clk); watch_ring = 1'b1; end
        join
        repeat (2) @(posedge clk);

        // Lower test_mode with both clocks stopped after their fourth edge
        park_clocks();
        test_mode = 1'b0;
        run_clocks(CLK_HIGH_PS, CLK_LOW_PS, RING_HALF_PS);
        $display("scan_shift: test_mode low at %0t ps, clocks at %0d and %0d ps", $time, CLK_HIGH_PS + CLK_LOW_PS, 2 * RING_HALF_PS);

        // Hold each reset for its minimum length, then release it
        fork
            begin
                fork
                    repeat (CORE_RESET_CLK) @(posedge clk);
                    repeat (CORE_RESET_RING) @(posedge ring_clk);
                join
                @(negedge clk);
                rst_n = 1'b1;
                watch_core = 1'b0;
                s_tvalid = '0;
                $display("scan_shift: rst_n released at %0t ps", $time);
            end
            begin
                fork
                    repeat (RING_RESET_RING) @(posedge ring_clk);
                    repeat (RING_RESET_CLK) @(posedge clk);
                join
                @(negedge ring_clk);
                ring_rst_n = 1'b1;
                $display("scan_shift: ring_rst_n released at %0t ps", $time);
            end
        join
        judge($sformatf("round%0d_no_beat", round), accepted == 0 && core_edges > CORE_RESET_CLK,
              $sformatf("%0d beats taken or ready unknown at %0d clk edges under reset", accepted, core_edges));
        repeat (8) @(posedge ring_clk);
        @(negedge ring_clk);
        watch_ring = 1'b0;
        judge($sformatf("round%0d_no_response", round), responses == 0,
              $sformatf("%0d unrequested or unknown responses at %0d ring_clk edges", responses, ring_edges));
    endtask

    // Read back every lane register, which must hold its reset value
    task automatic read_registers(int round);
        for (int lane = 0; lane < 4; lane++) begin
            for (int index = 0; index < REGISTERS; index++) begin
                logic [31:0] data;
                logic error;
                bit answered;
                ring_read({4'(lane + 1), REGISTER_OFFSET[index]}, data, error, answered);
                judge($sformatf("round%0d_lane%0d_%s", round, lane, REGISTER_NAME[index]),
                      answered && error === 1'b0 && data === REGISTER_RESET[index],
                      answered ? $sformatf("read 0x%h, error %b, reset value 0x%h", data, error, REGISTER_RESET[index])
                               : "no response");
            end
        end
        $display("scan_shift: lane registers read at %0t ps", $time);
        judge($sformatf("round%0d_no_descriptor", round), descriptors == 0,
              $sformatf("m_axis_tvalid high or unknown at %0d clk edges", descriptors));
    endtask

    // Release both resets for an even round's shift, and assert them again before scan is left
    // In test mode the top takes its resets straight from the ports, so a clock gate whose
    // enable holds the top's reset stays open through a shift under reset whatever its test
    // enable. With the resets released its enable follows the shifted data, and a gate that
    // scan_en does not open drops shift cycles.
    task automatic free_resets(bit free);
        @(negedge clk);
        rst_n = free;
        ring_rst_n = free;
        $display("scan_shift: both resets %s for the shift at %0t ps", free ? "released" : "asserted", $time);
    endtask

    // Enter shift mode again, asserting both resets before the controls change
    task automatic enter_scan();
        @(negedge clk);
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (RING_RESET_RING) @(posedge ring_clk);
        watch_descriptor = 1'b0;
        park_clocks();
        test_mode = 1'b1;
        scan_en = 1'b1;
        run_clocks(SHIFT_HALF_PS, SHIFT_HALF_PS, SHIFT_HALF_PS);
    endtask

    initial begin
        for (int stream = 0; stream < 4; stream++) begin
            s_tdata[stream] = '0;
            s_tkeep[stream] = '0;
        end
        if (!$value$plusargs("lane_chains=%s", lane_table)) $fatal(1, "+lane_chains=FILE is missing");
        if (!$value$plusargs("top_chains=%s", top_table)) $fatal(1, "+top_chains=FILE is missing");
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("rounds=%d", rounds));
        void'($urandom(seed));
        read_table(lane_table, 1'b1);
        read_table(top_table, 1'b0);
        $display("scan_shift: seed %0d, %0d rounds, lane chains from %s, top chains from %s", seed, rounds, lane_table, top_table);

        // Every scan flop must sit on a chain
        judge("lane_unchained", unchained[1] == 0, $sformatf("%0d of %0d lane scan flops on no chain", unchained[1], level_flops[1]));
        judge("top_unchained", unchained[0] == 0, $sformatf("%0d of %0d top scan flops on no chain", unchained[0], level_flops[0]));

        longest = 0;
        foreach (chain_length[chain]) if (chain_length[chain] > longest) longest = chain_length[chain];
        cycles = longest + 2 * WINDOW;
        if (cycles > MAX_SHIFT) $fatal(1, "the longest chain holds %0d flops", longest);

        // Start in shift mode with both resets asserted, then repeat shift, exit and read-back,
        // shifting with the resets released in even rounds
        for (int round = 1; round <= rounds; round++) begin
            if (round > 1) enter_scan();
            if (round % 2 == 0) free_resets(1'b1);
            shift_chains(round);
            if (round % 2 == 0) free_resets(1'b0);
            leave_scan(round);
            read_registers(round);
        end
        finish();
    end

    // Stop a run that hangs
    initial begin
        #1;
        #(rounds * 25_000_000);
        $display("ERROR: time-out at %0t ps", $time);
        failed++;
        finish();
    end

endmodule
