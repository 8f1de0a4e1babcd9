// Memory BIST sequencer

module chk_bist_seq (
    input             clk,
    input             rst_n,
    input             test_mode,
    input             start,
    input      [3:0]  lane_done,
    input      [35:0] lane_fail,
    output reg        bist_start,
    output reg        busy,
    output reg        done,
    output reg [35:0] fail,
    output reg [15:0] cycles
);

    // Stop the clock between runs
    // The enable takes reset too, so the gated flops still see a synchronous reset.
    wire gated_clk;
    chk_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (start | busy | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
    );

    // Wait for each lane to drop the done of its previous run
    // A lane holds bist_done until it sees the new start, so a done counts only after it has been low.
    reg  [3:0] armed;
    reg  [3:0] finished;
    wire [3:0] finishing = armed & lane_done & ~finished;
    wire       all_finished = &(finished | finishing);

    always @(posedge gated_clk) begin
        bist_start <= rst_n & start;
    end

    integer lane;
    always @(posedge gated_clk) begin
        if (!rst_n || start) begin
            busy <= rst_n & start;
            done <= 1'b0;
            fail <= 36'd0;
            cycles <= 16'd0;
            armed <= 4'b0000;
            finished <= 4'b0000;
        end else if (busy) begin
            armed <= armed | ~lane_done;
            finished <= finished | finishing;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (finishing[lane])
                    fail[9 * lane +: 9] <= lane_fail[9 * lane +: 9];
            end
            if (all_finished) begin
                busy <= 1'b0;
                done <= 1'b1;
            end else if (cycles != 16'hFFFF) begin
                cycles <= cycles + 16'd1;
            end
        end
    end

endmodule
