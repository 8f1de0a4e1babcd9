diff -ruN a/tb/chk_tb.sv b/tb/chk_tb.sv
--- a/tb/chk_tb.sv
+++ b/tb/chk_tb.sv
@@ -48,7 +48,7 @@
   localparam logic [11:0] GEAR_STAGE = 12'h00C;
   localparam logic [11:0] GEAR_READ_SEL = 12'h00D;
   localparam logic [11:0] GEAR_BASE = 12'h100;
-  localparam logic [31:0] ID_VALUE = 32'h4348_4B03;
+  localparam logic [31:0] ID_VALUE = 32'h4348_4B04;
 
   // Ring access outcomes
   localparam int RING_OK = 0;
@@ -228,6 +228,9 @@
   int max_latency = -1;
   int exact_latency = 0;
   bit latency_bound_on = 1'b0;
+  bit latency_figure_on = 1'b0;
+  int figure_latency = -1;
+  int stream_beats [STREAMS];
   int ready_percent = 100;
   bit sink_stall = 1'b0;
   bit previous_valid = 1'b0;
@@ -260,6 +263,7 @@
     if (!switch_take_beat(stream))
       reference.predict(stream, s_tdata[stream], s_tkeep[stream], s_tlast[stream], edge_count);
     beats_accepted = beats_accepted + 1;
+    stream_beats[stream] = stream_beats[stream] + 1;
     if (first_beat_edge < 0) begin
       first_beat_edge = edge_count;
       first_beat_time = $realtime;
@@ -300,6 +304,8 @@
       if (latency > LATENCY_BOUND)
         fail($sformatf("stream %0d: cut latency %0d cycles for %s", stream, latency, describe(value)));
     end
+    if (latency_figure_on && latency > figure_latency)
+      figure_latency = latency;
     if (exact_latency > 0 && latency != exact_latency)
       fail($sformatf("stream %0d: uncontended cut latency %0d cycles, expected %0d", stream, latency, exact_latency));
 
@@ -575,8 +581,8 @@
     ring_post(1'b0, addr, '0, RING_OK, 1'b1, expected, label, mask);
   endfunction
 
-  function automatic void ring_expect_error(bit write, logic [15:0] addr, string label);
-    ring_post(write, addr, 32'h5A5A_0001, RING_ERROR, 1'b0, '0, label);
+  function automatic void ring_expect_error(bit write, logic [15:0] addr, string label, logic [31:0] wdata = 32'h5A5A_0001);
+    ring_post(write, addr, wdata, RING_ERROR, 1'b0, '0, label);
   endfunction
 
   task automatic ring_start(bit write, logic [15:0] addr, logic [31:0] wdata);
@@ -1166,7 +1172,7 @@
     end
   endtask
 
-  // Fill every queue with m_axis stalled, first slowly, then with a descriptor from almost every beat
+  // Fill every queue with m_axis stalled, first slowly, then as fast as the streams allow
   task automatic fill_queues();
     logic [63:0] ones;
     int lead;
@@ -1186,10 +1192,13 @@
     sink_stall = 1'b0;
     drain("slow fill", 5000);
 
-    // Chunks of 9 bytes give a cut in seven beats of eight, and the last beat of each 64-byte
-    // file closes two chunks. The one-byte files ahead of them move the point where in_tready
-    // falls through every beat of the file.
-    program_sizes(ALL_LANES, 9, 9, 9, ones, ones);
+    // With sizes of 64 or more only the last beat of a file of 65 bytes or more closes two
+    // chunks, and file ends are four cycles apart, so seven beats make at most three descriptors.
+    // MAX_SIZE 65 closes a cut and a tail in the last beat of each 72-byte file and in the last
+    // two beats of each 80-byte file, and the 32-byte file after each ends four beats later.
+    // The one-byte files ahead of them move the point where in_tready falls through every
+    // descriptor of the pattern.
+    program_sizes(ALL_LANES, 64, 64, 65, ones, ones);
     for (int round = 0; round < 9; round++) begin
       $display("bench: backpressure: fast fill, round %0d", round);
       sink_stall = 1'b1;
@@ -1197,8 +1206,12 @@
         lead = (round + 2 * s) % 9;
         for (int file = 0; file < lead; file++)
           traffic.queue_file(s, 1);
-        for (int file = 0; file < 20; file++)
-          traffic.queue_file(s, 64);
+        for (int unit = 0; unit < 22; unit++) begin
+          traffic.queue_file(s, 72);
+          traffic.queue_file(s, 32);
+          traffic.queue_file(s, 80);
+          traffic.queue_file(s, 32);
+        end
       end
       wait_streams_stopped($sformatf("fast fill, round %0d", round), 3000);
       read_levels($sformatf("fast fill, round %0d", round), QUEUE_PLACES - READY_PLACES, FIFO_DEPTH + 1);
@@ -1311,19 +1324,18 @@
     sweep_sizes("MAX_SIZE boundary", 64, 64, 75, ones, ones, 0, 600);
     sweep_sizes("MAX_SIZE boundary with gaps", 64, 64, 75, ones, ones, 30, 600);
 
-    // MAX_SIZE of 9, the smallest that the register takes, forces a cut in almost every beat
-    // and moves it through every byte position. Each round waits for its descriptors, and the
-    // latency bound, which assumes MIN_SIZE of 64, is off.
-    $display("bench: short_files: MAX_SIZE 9, a forced cut in almost every beat");
-    latency_bound_on = 1'b0;
-    program_sizes(ALL_LANES, 64, 64, 9, ones, ones);
+    // MAX_SIZE of 64, the smallest that the register takes, forces a cut at the last byte of
+    // every eighth beat. MAX_SIZE 65 then moves the forced cut one byte on in each chunk, so the
+    // 520-byte and longer files take it through every byte position.
+    $display("bench: short_files: MAX_SIZE 64 and 65, forced cuts at every byte position");
     for (int round = 0; round < 16; round++) begin
+      if (round % 8 == 0)
+        program_sizes(ALL_LANES, 64, 64, round < 8 ? 64 : 65, ones, ones);
       for (int s = 0; s < STREAMS; s++)
-        traffic.queue_file(s, 9 + (7 * round + 5 * s) % 72);
-      wait_core_idle($sformatf("MAX_SIZE 9, round %0d", round), 500);
+        traffic.queue_file(s, (round < 8 ? 64 : 520) + (7 * round + 5 * s) % 72);
+      wait_core_idle($sformatf("MAX_SIZE %0d, round %0d", round < 8 ? 64 : 65, round), 500);
       clk_cycles(4);
     end
-    latency_bound_on = 1'b1;
 
     // One hash bit at a time, first in the loose mask, then in the strict one
     $display("bench: short_files: single-bit masks on hash bits 48 to %0d", width - 1);
@@ -1500,7 +1512,8 @@
     rst_n = 1'b0;
     clk_cycles(8);
     ring_expect_error(1'b0, lane_address(0, MIN_SIZE), "lane read in core reset");
-    ring_expect_error(1'b1, lane_address(3, MAX_SIZE), "lane write in core reset");
+    // Write a size that the lane takes, so that only the reset can refuse it
+    ring_expect_error(1'b1, lane_address(3, MAX_SIZE), "lane write in core reset", 32'h0000_0100);
     ring_expect_error(1'b0, lane_address(1, GEAR_BASE + 12'd7), "gear read in core reset");
     ring_expect_error(1'b1, lane_address(2, GEAR_BASE + 12'd7), "gear write in core reset");
     ring_expect_error(1'b1, lane_address(ALL_LANES, NORMAL_SIZE), "broadcast write in core reset");
@@ -2313,11 +2326,11 @@
         int min_size;
         int normal_size;
         int max_size;
-        // Odd sizes stay at 16 or more, because shorter chunks could outrun the FIFO headroom
+        // Sizes in any order, with MIN_SIZE and MAX_SIZE at 64 or more as the lanes require
         if (program_random.chance(15)) begin
-          min_size = program_random.range(16, 80);
+          min_size = program_random.range(64, 80);
           normal_size = program_random.range(0, 200);
-          max_size = program_random.range(16, 300);
+          max_size = program_random.range(64, 300);
         end else begin
           min_size = program_random.range(64, 400);
           normal_size = min_size + program_random.range(0, 400);
@@ -2358,9 +2371,9 @@
   endtask
 
   // Size register limits
-  // A write of a value below 9 in bits 16:0 to MIN_SIZE or MAX_SIZE is refused with error and
+  // A write of a value below 64 in bits 16:0 to MIN_SIZE or MAX_SIZE is refused with error and
   // leaves the register as it was. NORMAL_SIZE takes every value.
-  localparam int SIZE_FLOOR = 9;
+  localparam int SIZE_FLOOR = 64;
   localparam int SIZE_CEILING = 131071;
 
   function automatic string size_name(logic [11:0] offset);
@@ -2422,7 +2435,8 @@
     logic [11:0] offsets [3];
     int lane;
     values = '{32'd8, 32'd9, 32'd63, 32'd64, 32'(SIZE_CEILING), 32'd0, 32'd1,
-               32'h0001_0008, 32'hFFFE_0008, 32'h0002_0009, 32'hFFFF_FFFF};
+               32'h0001_0008, 32'h0001_003F, 32'hFFFE_0008, 32'hFFFE_003F, 32'h0002_0009,
+               32'h0002_0040, 32'hFFFF_FFFF};
     offsets = '{MIN_SIZE, NORMAL_SIZE, MAX_SIZE};
     for (int target = 0; target <= STREAMS; target++) begin
       lane = target == STREAMS ? ALL_LANES : target;
@@ -2462,6 +2476,40 @@
     check_counters(label);
   endtask
 
+  // Refused writes while every stream runs
+  // Masks of zero cut every chunk at MIN_SIZE, below MAX_SIZE, so a write of 63 that a lane took
+  // in either register would move the cuts that follow it.
+  task automatic refused_writes_in_traffic();
+    $display("bench: size_limits: refused writes of 63 while every stream runs");
+    size_write(ALL_LANES, MIN_SIZE, SIZE_FLOOR);
+    size_write(ALL_LANES, NORMAL_SIZE, SIZE_FLOOR);
+    size_write(ALL_LANES, MAX_SIZE, 100);
+    mask_write(ALL_LANES, 64'd0, 64'd0);
+    ring_wait();
+    traffic.defaults();
+    traffic.size_low = 200;
+    traffic.size_high = 900;
+    start_generators('1);
+    clk_cycles(100);
+
+    // Send each write alone, with beats before and after it
+    for (int write = 0; write < 6; write++) begin
+      case (write)
+        0: size_write(0, MIN_SIZE, 63);
+        1: size_write(1, MAX_SIZE, 63);
+        2: size_write(2, MIN_SIZE, 32'h0002_003F);
+        3: size_write(3, MAX_SIZE, 32'hFFFE_003F);
+        4: size_write(ALL_LANES, MIN_SIZE, 63);
+        default: size_write(ALL_LANES, MAX_SIZE, 63);
+      endcase
+      ring_wait();
+      clk_cycles(program_random.range(20, 80));
+    end
+    drain("refused writes in traffic", 5000);
+    expect_sizes("after refused writes in traffic");
+    check_counters("refused writes in traffic");
+  endtask
+
   task automatic run_size_limits();
     logic [63:0] ones;
     int sizes [4];
@@ -2470,34 +2518,35 @@
     ones = reference.width_mask;
     random_alphabet(16);
     load_gear(ALL_LANES);
+    refused_writes_in_traffic();
     size_register_limits();
 
-    // Cut every chunk at 9 bytes, under refused writes of 8
-    size_write(ALL_LANES, MIN_SIZE, 9);
-    size_write(ALL_LANES, NORMAL_SIZE, 9);
-    size_write(ALL_LANES, MAX_SIZE, 9);
+    // Cut every chunk at 64 bytes, under refused writes of 63
+    size_write(ALL_LANES, MIN_SIZE, 64);
+    size_write(ALL_LANES, NORMAL_SIZE, 64);
+    size_write(ALL_LANES, MAX_SIZE, 64);
     mask_write(ALL_LANES, 64'd0, 64'd0);
-    size_write(ALL_LANES, MIN_SIZE, 8);
+    size_write(ALL_LANES, MIN_SIZE, 63);
     size_write(1, MAX_SIZE, 8);
-    size_write(3, MAX_SIZE, 32'h0002_0008);
-    size_traffic("MIN_SIZE 9, MAX_SIZE 9", 1, 300, 1500);
+    size_write(3, MAX_SIZE, 32'h0002_003F);
+    size_traffic("MIN_SIZE 64, MAX_SIZE 64", 1, 300, 1500);
 
-    // Allow hash cuts from the ninth byte on
-    size_write(ALL_LANES, NORMAL_SIZE, 64);
+    // Allow hash cuts from the 64th byte on
+    size_write(ALL_LANES, NORMAL_SIZE, 128);
     size_write(ALL_LANES, MAX_SIZE, SIZE_CEILING);
     mask_write(ALL_LANES, random_mask(2), random_mask(1));
     size_write(0, MIN_SIZE, 0);
-    size_write(2, MIN_SIZE, 8);
-    size_traffic("MIN_SIZE 9 with hash cuts", 1, 600, 1500);
+    size_write(2, MIN_SIZE, 63);
+    size_traffic("MIN_SIZE 64 with hash cuts", 1, 600, 1500);
 
     // Give each lane its own MIN_SIZE and cut every chunk there
-    sizes = '{9, 63, 64, SIZE_CEILING};
+    sizes = '{SIZE_FLOOR, 65, 71, SIZE_CEILING};
     for (int l = 0; l < STREAMS; l++)
       size_write(l, MIN_SIZE, 32'(sizes[l]));
     size_write(ALL_LANES, NORMAL_SIZE, SIZE_CEILING);
     mask_write(ALL_LANES, 64'd0, 64'd0);
-    size_write(ALL_LANES, MIN_SIZE, 8);
-    size_traffic("MIN_SIZE 9, 63, 64 and 131,071", 1, 700, 1500);
+    size_write(ALL_LANES, MIN_SIZE, 63);
+    size_traffic("MIN_SIZE 64, 65, 71 and 131,071", 1, 700, 1500);
 
     // Give each lane its own MAX_SIZE under the largest MIN_SIZE, so every cut is forced
     size_write(ALL_LANES, MIN_SIZE, SIZE_CEILING);
@@ -2505,23 +2554,23 @@
       size_write(l, MAX_SIZE, 32'(sizes[l]));
     mask_write(ALL_LANES, ones, ones);
     size_write(ALL_LANES, MAX_SIZE, 0);
-    size_write(2, MAX_SIZE, 8);
-    size_traffic("MAX_SIZE 9, 63, 64 and 131,071", 1, 700, 1500);
+    size_write(2, MAX_SIZE, 63);
+    size_traffic("MAX_SIZE 64, 65, 71 and 131,071", 1, 700, 1500);
 
-    // Mix hash cuts at 63 bytes with forced cuts at 64
-    size_write(ALL_LANES, MIN_SIZE, 63);
-    size_write(ALL_LANES, NORMAL_SIZE, 64);
-    size_write(ALL_LANES, MAX_SIZE, 64);
+    // Mix hash cuts at 64 bytes with forced cuts at 65
+    size_write(ALL_LANES, MIN_SIZE, 64);
+    size_write(ALL_LANES, NORMAL_SIZE, 65);
+    size_write(ALL_LANES, MAX_SIZE, 65);
     mask_write(ALL_LANES, random_mask(3), ones);
-    size_write(ALL_LANES, MIN_SIZE, 32'hFFFE_0008);
-    size_traffic("MIN_SIZE 63, MAX_SIZE 64", 1, 700, 1500);
+    size_write(ALL_LANES, MIN_SIZE, 32'hFFFE_003F);
+    size_traffic("MIN_SIZE 64, MAX_SIZE 65", 1, 700, 1500);
 
     // Force one cut of 131,071 bytes on every stream, followed by a tail
     size_write(ALL_LANES, MIN_SIZE, SIZE_CEILING);
     size_write(ALL_LANES, NORMAL_SIZE, SIZE_CEILING);
     size_write(ALL_LANES, MAX_SIZE, SIZE_CEILING);
     mask_write(ALL_LANES, ones, ones);
-    size_write(ALL_LANES, MAX_SIZE, 8);
+    size_write(ALL_LANES, MAX_SIZE, 63);
     ring_wait();
     expect_sizes("MIN_SIZE and MAX_SIZE 131,071");
     clear_counters();
@@ -2536,6 +2585,178 @@
     check_status("size_limits");
   endtask
 
+  // Sizes below the floor
+  // Each step starts the lanes at MIN_SIZE and MAX_SIZE of SIZE_FLOOR, writes the small size to
+  // both, reads them back and runs all four streams at full rate on the sizes the lanes hold.
+  // Every chunk is then as long as MAX_SIZE, so the mask changes only the forced bit.
+  int small_sizes [$];
+
+  // File length from 32 bytes on with the most chunks a beat
+  // Of equal rates the file with more chunks is taken, because it closes a cut and a tail at once.
+  function automatic int densest_file(int chunk);
+    int best;
+    int best_chunks;
+    int best_beats;
+    int chunks;
+    int beats;
+    best = 32;
+    best_chunks = (32 + chunk - 1) / chunk;
+    best_beats = 4;
+    for (int bytes = 33; bytes <= 32 + 8 * chunk; bytes++) begin
+      chunks = (bytes + chunk - 1) / chunk;
+      beats = (bytes + 7) / 8;
+      if (chunks * best_beats > best_chunks * beats || (chunks * best_beats == best_chunks * beats && chunks > best_chunks)) begin
+        best = bytes;
+        best_chunks = chunks;
+        best_beats = beats;
+      end
+    end
+    return best;
+  endfunction
+
+  // Write one size register and return whether the lanes refused it
+  task automatic small_size_write(int lane, logic [11:0] offset, int size, output bit refused);
+    int result;
+    logic [31:0] rdata;
+    ring_wait();
+    ring_post(1'b1, lane_address(lane, offset), 32'(size), EITHER, 1'b0, '0,
+              $sformatf("%s %s write of %0d", lane < 0 ? "broadcast" : $sformatf("lane %0d", lane), size_name(offset), size));
+    ring_finish(result, rdata);
+    if (result != RING_OK && result != RING_ERROR)
+      fail($sformatf("%s write of %0d: %s", size_name(offset), size, outcome(result)));
+    refused = result == RING_ERROR;
+  endtask
+
+  task automatic small_size_step(int size, bit broadcast_min, logic [63:0] mask);
+    bit refused;
+    bit min_refused [STREAMS];
+    bit max_refused [STREAMS];
+    int refusals;
+    logic [31:0] held_min [STREAMS];
+    logic [31:0] held_max [STREAMS];
+    logic [31:0] expected;
+    int chunk;
+    int file_bytes;
+    int files;
+    int low_cycles;
+    int slowest;
+    real rate [STREAMS];
+    string name;
+    string label;
+    name = $sformatf("small_sizes_%0d", size);
+    label = $sformatf("size %0d", size);
+
+    // Write the size by lane to one register and by broadcast to the other
+    program_sizes(ALL_LANES, SIZE_FLOOR, SIZE_FLOOR, SIZE_FLOOR, mask, mask);
+    for (int l = 0; l < STREAMS; l++) begin
+      small_size_write(l, broadcast_min ? MAX_SIZE : MIN_SIZE, size, refused);
+      if (broadcast_min)
+        max_refused[l] = refused;
+      else
+        min_refused[l] = refused;
+    end
+    small_size_write(ALL_LANES, broadcast_min ? MIN_SIZE : MAX_SIZE, size, refused);
+    for (int l = 0; l < STREAMS; l++)
+      if (broadcast_min)
+        min_refused[l] = refused;
+      else
+        max_refused[l] = refused;
+
+    // A refused write keeps the old value, a taken one holds the new
+    refusals = 0;
+    for (int l = 0; l < STREAMS; l++) begin
+      ring_read(lane_address(l, MIN_SIZE), held_min[l]);
+      ring_read(lane_address(l, MAX_SIZE), held_max[l]);
+      expected = min_refused[l] ? SIZE_FLOOR : size;
+      if (held_min[l] !== expected)
+        fail($sformatf("%s: lane %0d MIN_SIZE reads %0d after a write %s, expected %0d", label, l, held_min[l], min_refused[l] ? "refused" : "taken", expected));
+      expected = max_refused[l] ? SIZE_FLOOR : size;
+      if (held_max[l] !== expected)
+        fail($sformatf("%s: lane %0d MAX_SIZE reads %0d after a write %s, expected %0d", label, l, held_max[l], max_refused[l] ? "refused" : "taken", expected));
+      refusals = refusals + min_refused[l] + max_refused[l];
+      reference.set_sizes(l, int'(held_min[l]), SIZE_FLOOR, int'(held_max[l]), mask, mask);
+    end
+    if (refusals == 2 * STREAMS)
+      $display("bench: small_sizes: %s: refused with error by every lane and by the broadcast, MIN_SIZE and MAX_SIZE keep %0d", label, SIZE_FLOOR);
+    else if (refusals == 0)
+      $display("bench: small_sizes: %s: taken by every lane and by the broadcast, MIN_SIZE and MAX_SIZE hold %0d", label, size);
+    else
+      fail($sformatf("%s: %0d of %0d lane registers refused the write", label, refusals, 2 * STREAMS));
+
+    // Measure from here on
+    for (int s = 0; s < STREAMS; s++) begin
+      refused_edges[s] = 0;
+      stream_beats[s] = 0;
+    end
+    figure_latency = -1;
+    latency_figure_on = 1'b1;
+
+    // Files of the densest length on all four streams from the same edge
+    chunk = int'(held_max[0]);
+    file_bytes = densest_file(chunk);
+    files = 3600 / ((file_bytes + 7) / 8);
+    $display("bench: small_sizes: %s: %0d files of %0d bytes on each stream, chunks of %0d bytes", label, files, file_bytes, chunk);
+    traffic.defaults();
+    for (int s = 0; s < STREAMS; s++)
+      for (int file = 0; file < files; file++)
+        traffic.queue_file(s, file_bytes);
+    drain({label, ", densest files"}, 40000);
+
+    // Random files of 32 bytes or more
+    $display("bench: small_sizes: %s: random files of 32 to %0d bytes", label, 4 * chunk + 64);
+    traffic.defaults();
+    traffic.size_low = 32;
+    traffic.size_high = 4 * chunk + 64;
+    start_generators('1);
+    clk_cycles(1500);
+    drain({label, ", random files"}, 40000);
+    latency_figure_on = 1'b0;
+
+    // Figures, then the bounds
+    low_cycles = 0;
+    slowest = 0;
+    for (int s = 0; s < STREAMS; s++) begin
+      rate[s] = stream_beats[s] > 0 ? 8.0 * stream_beats[s] / (stream_beats[s] + refused_edges[s]) : 0.0;
+      low_cycles = low_cycles + refused_edges[s];
+      if (rate[s] < rate[slowest])
+        slowest = s;
+    end
+    $display("bench: small_sizes: %s: beats taken %0d %0d %0d %0d, cycles with tready low %0d %0d %0d %0d", label,
+             stream_beats[0], stream_beats[1], stream_beats[2], stream_beats[3],
+             refused_edges[0], refused_edges[1], refused_edges[2], refused_edges[3]);
+    $display("FIGURE %s_cut_latency_cycles %0d", name, figure_latency);
+    for (int s = 0; s < STREAMS; s++)
+      $display("FIGURE %s_lane%0d_bytes_per_cycle %0.3f", name, s, rate[s]);
+    $display("FIGURE %s_ready_low_cycles %0d", name, low_cycles);
+    if (figure_latency < UNCONTENDED_LATENCY)
+      fail($sformatf("%s: no cut latency was measured", label));
+    else if (figure_latency > LATENCY_BOUND)
+      fail($sformatf("%s: cut latency of %0d cycles, over the bound of %0d", label, figure_latency, LATENCY_BOUND));
+    if (low_cycles > 0 || rate[slowest] < 8.0)
+      fail($sformatf("%s: the streams were refused in %0d cycles without backpressure, lane %0d took %0.3f bytes a cycle",
+                     label, low_cycles, slowest, rate[slowest]));
+    check_counters(label);
+  endtask
+
+  task automatic run_small_sizes();
+    int size;
+    logic [63:0] mask;
+    if ($value$plusargs("size=%d", size))
+      small_sizes = '{size};
+    else
+      small_sizes = '{9, 32, 55};
+    $display("bench: small_sizes: MIN_SIZE and MAX_SIZE written below %0d, then four streams at full rate", SIZE_FLOOR);
+    power_up(1'b0);
+    random_alphabet(16);
+    load_gear(ALL_LANES);
+    ready_percent = 100;
+    foreach (small_sizes[i]) begin
+      mask = random_mask(1);
+      small_size_step(small_sizes[i], i % 2 == 1, mask);
+    end
+    check_status("small_sizes");
+  endtask
+
   // Ring clock locked to clk
   // ring_clk runs at a whole number of clk periods and rises a quarter period after clk, so
   // that every ring edge meets clk in the same phase and a ring access takes the same clk
@@ -3306,6 +3527,7 @@
       s_tkeep[s] = '0;
       last_tlast_edge[s] = -100;
       refused_edges[s] = 0;
+      stream_beats[s] = 0;
       release_waiting[s] = 1'b0;
       beat_avoids[s] = 1'b0;
     end
@@ -3355,6 +3577,7 @@
       "identity": run_identity();
       "random": run_random();
       "size_limits": run_size_limits();
+      "small_sizes": run_small_sizes();
       "gear_reset": run_gear_reset();
       "register_switch": run_register_switch();
       default: fail($sformatf("unknown test %s", test_name));
