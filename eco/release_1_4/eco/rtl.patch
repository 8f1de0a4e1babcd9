diff -ruN a/rtl/chk_lane_regs.v b/rtl/chk_lane_regs.v
--- a/rtl/chk_lane_regs.v
+++ b/rtl/chk_lane_regs.v
@@ -45,7 +45,7 @@
     localparam GEAR_STAGE = 4'hC;
     localparam GEAR_READ_SEL = 4'hD;
 
-    localparam [16:0] SIZE_FLOOR = 17'd9;
+    localparam [16:0] SIZE_FLOOR = 17'd64;
 
     reg [16:0] min_size_q;
     reg [16:0] normal_size_q;
@@ -65,8 +65,9 @@
     wire [3:0] offset = core_addr[3:0];
     wire       register_write = core_req & core_write & register_space;
 
-    // Refuse a MIN_SIZE or MAX_SIZE below 9
-    // Smaller sizes let the beats in flight close more chunks than the queue keeps room for.
+    // Refuse a MIN_SIZE or MAX_SIZE below 64
+    // Smaller sizes close chunks faster than the descriptor path drains them, so the queues
+    // fill and the stream loses its cut latency and its rate.
     wire       size_offset = (offset == MIN_SIZE) | (offset == MAX_SIZE);
     wire       size_refused = register_write & size_offset & (core_wdata[16:0] < SIZE_FLOOR);
 
diff -ruN a/rtl/chk_ring_root.v b/rtl/chk_ring_root.v
--- a/rtl/chk_ring_root.v
+++ b/rtl/chk_ring_root.v
@@ -26,7 +26,7 @@
     // changes the bit here too, so that the RTL and the netlists stay equal.
     localparam [15:0] ID_ADDRESS = 16'h0006;
     localparam [23:0] BLOCK = 24'h43484B;
-    localparam [7:0]  REVISION = 8'h03;
+    localparam [7:0]  REVISION = 8'h04;
 
     reg        waiting;
     reg [1:0]  flit;
