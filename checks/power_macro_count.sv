// Memory cycle counts over a window

`timescale 1ns/1ps

// Count the clock edges of one gear memory, and those with it enabled, written and read
module power_gear_count (input wire clk, input wire ce_in, input wire we_in);
  real from_ns, to_ns;
  longint edges = 0, enabled = 0, written = 0, read = 0;
  bit counting;

  initial counting = $value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns);

  always @(posedge clk) begin
    if (counting && $realtime > from_ns && $realtime <= to_ns) begin
      edges++;
      if (ce_in === 1'b1) enabled++;
      if (ce_in === 1'b1 && we_in === 1'b1) written++;
      if (ce_in === 1'b1 && we_in === 1'b0) read++;
    end
  end

  final if (counting) $display("POWER macro %m gear clk edges %0d enabled %0d written %0d read %0d",
                               edges, enabled, written, read);
endmodule

// Count the write and read clock edges of one FIFO memory, and those with each port enabled
module power_fifo_count (input wire wclk, input wire rclk, input wire wen_in, input wire ren_in);
  real from_ns, to_ns;
  longint write_edges = 0, read_edges = 0, written = 0, read = 0;
  bit counting;

  initial counting = $value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns);

  always @(posedge wclk) begin
    if (counting && $realtime > from_ns && $realtime <= to_ns) begin
      write_edges++;
      if (wen_in === 1'b1) written++;
    end
  end

  always @(posedge rclk) begin
    if (counting && $realtime > from_ns && $realtime <= to_ns) begin
      read_edges++;
      if (ren_in === 1'b1) read++;
    end
  end

  final if (counting) $display("POWER macro %m fifo wclk edges %0d rclk edges %0d written %0d read %0d",
                               write_edges, read_edges, written, read);
endmodule

bind fakeram_256x64 power_gear_count power_count (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeregfile_128x64 power_fifo_count power_count (.wclk(wclk), .rclk(rclk), .wen_in(wen_in), .ren_in(ren_in));
