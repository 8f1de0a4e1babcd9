// Clock gate held at one enable level

`timescale 1ns/1ps

// CHK_GATE_FORCE names one chk_clock_gate instance from the bench's top, for example
// chk_gates_tb.dut.u_lane0.u_fifo.u_write_gate. CHK_GATE_LEVEL is 0 unless given.
// CHK_GATE_AFTER_RESET holds the gate only from the end of the bench's first reset, so that
// the registers behind it keep known values and a run must notice them going stale.
`ifndef CHK_GATE_LEVEL
`define CHK_GATE_LEVEL 0
`endif

module chk_gate_force;
`ifdef CHK_GATE_FORCE
  string gate = "";
  int passed_edges = 0;

  bit held = 1'b0;
  realtime held_from = 0.0;

  // Hold the enable pin
  initial begin
    if (!$value$plusargs("gate=%s", gate))
      gate = "the gate";
`ifdef CHK_GATE_AFTER_RESET
    wait (chk_gates_tb.checks_on === 1'b1);
`endif
    force `CHK_GATE_FORCE.enable = 1'(`CHK_GATE_LEVEL);
    held = 1'b1;
    held_from = $realtime;
    $display("gate_force: %s enable held at %0d", gate, `CHK_GATE_LEVEL);
    $display("gate_force: held from %0.3f ns", held_from);
  end

  // Report an edge that passes a gate held shut, which would mean that the force missed it.
  // The first nanosecond of the hold is skipped, while the gate's latch settles.
  always @(posedge `CHK_GATE_FORCE.gated_clk)
    if (`CHK_GATE_LEVEL == 0 && held && $realtime > held_from + 1.0) begin
      passed_edges = passed_edges + 1;
      if (passed_edges == 1)
        $display("gate_force: %s passed an edge at %0.3f ns while held shut", gate, $realtime);
    end
`endif
endmodule

bind chk_gates_tb chk_gate_force u_gate_force ();
