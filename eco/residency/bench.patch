Release 1.5: packet times at the tile's ports, and the bench operation that arms them
--- a/tb/crypto_tile_tb.sv
+++ b/tb/crypto_tile_tb.sv
@@ -18,6 +18,7 @@ module crypto_tile_tb;
   localparam int OP_MEASURE = 11;
   localparam int OP_WITHIN = 12;
   localparam int OP_TIMED = 13;
+  localparam int OP_PACKET = 14;
 
   // Beat types
   localparam int TYPE_DATA = 0;
@@ -123,6 +124,12 @@ module crypto_tile_tb;
   logic [7:0]  timed_session = '0;
   int unsigned timed_cycles = 0;
   logic        timed_span = 1'b0;
+  logic        packet_valid = 1'b0;
+  logic [7:0]  packet_session = '0;
+  logic        packet_set = 1'b0;
+  int unsigned packet_blocks = 0;
+  int unsigned packet_resident = 0;
+  int unsigned packet_sessions = 0;
 
   // Scoreboard, stop model and monitors
   int unsigned outstanding;
@@ -136,6 +143,8 @@ module crypto_tile_tb;
   int unsigned timing_checked;
   int unsigned timing_waiting;
   int unsigned timing_errors;
+  int unsigned packet_waiting;
+  int unsigned packet_errors;
 
   result_scoreboard scoreboard (
     .clk          (clk),
@@ -195,6 +204,24 @@ module crypto_tile_tb;
     .errors         (timing_errors)
   );
 
+  packet_monitor packets (
+    .clk             (clk),
+    .rst_n           (stop_rst_n),
+    .cycle           (cycle),
+    .expect_valid    (packet_valid),
+    .expect_session  (packet_session),
+    .expect_set      (packet_set),
+    .expect_blocks   (packet_blocks),
+    .expect_resident (packet_resident),
+    .expect_sessions (packet_sessions),
+    .ing_valid       (ing_valid),
+    .ing_sb          (ing_sb),
+    .egr_valid       (egr_valid),
+    .egr_sb          (egr_sb),
+    .waiting         (packet_waiting),
+    .errors          (packet_errors)
+  );
+
   watchdog guard (
     .clk         (clk),
     .cycle       (cycle),
@@ -273,6 +300,7 @@ module crypto_tile_tb;
     ing_data = {next_random(), next_random(), next_random(), next_random()};
     push_valid = 1'b0;
     timed_valid = 1'b0;
+    packet_valid = 1'b0;
     early_egress_credit = 1'b0;
   endtask
 
@@ -381,12 +409,14 @@ module crypto_tile_tb;
         $display("FIGURE block_interval_cycles %0.3f", interval_cycles);
       end
     end
+    packets.report();
     $display("FIGURE cycles %0d", cycle);
 
     // Give the verdict
     if (timing_checked != 0) $display("bench: %0d result times checked", timing_checked);
     if (timing_waiting != 0) fail($sformatf("%0d timed blocks gave no result", timing_waiting));
-    total_errors = bench_errors + scoreboard_errors + egress_errors + timing_errors;
+    if (packet_waiting != 0) fail($sformatf("%0d packets did not finish", packet_waiting));
+    total_errors = bench_errors + scoreboard_errors + egress_errors + timing_errors + packet_errors;
     $display("bench: %0d results checked, %0d errors", received, total_errors);
     if (total_errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d errors", total_errors);
@@ -481,6 +511,14 @@ module crypto_tile_tb;
           timed_cycles = data[31:0];
           timed_span = data[32];
         end
+        OP_PACKET: begin
+          packet_valid = 1'b1;
+          packet_session = sb[7:0];
+          packet_set = sb[8];
+          packet_blocks = int'(data[15:0]);
+          packet_resident = int'(data[47:32]);
+          packet_sessions = int'(data[63:48]);
+        end
         OP_END: finish_run();
         default: begin
           $display("BENCH FAIL unknown operation %0d at program line %0d", operation, pc - 1);
--- /dev/null
+++ b/tb/packet_monitor.sv
@@ -0,0 +1,125 @@
+// Packet time monitor
+module packet_monitor (
+  input  logic         clk,
+  input  logic         rst_n,
+  input  int unsigned  cycle,
+  input  logic         expect_valid,
+  input  logic [7:0]   expect_session,
+  input  logic         expect_set,
+  input  int unsigned  expect_blocks,
+  input  int unsigned  expect_resident,
+  input  int unsigned  expect_sessions,
+  input  logic         ing_valid,
+  input  logic [15:0]  ing_sb,
+  input  logic         egr_valid,
+  input  logic [15:0]  egr_sb,
+  output int unsigned  waiting,
+  output int unsigned  errors
+);
+
+  // A packet is counted from its first block at the ingress pins to its last result at the egress pins
+  typedef struct {
+    logic [7:0]  session;
+    logic        set;
+    int unsigned blocks;
+    int unsigned resident;
+    int unsigned sent;
+    int unsigned results;
+    logic        started;
+  } packet_t;
+
+  packet_t     packets [$];
+  int unsigned packet_count [2];
+  int unsigned block_count [2];
+  int unsigned cycle_sum [2];
+  int unsigned key_loads [2];
+  int unsigned session_count [2];
+
+  initial begin
+    waiting = 0;
+    errors = 0;
+    for (int set = 0; set < 2; set++) begin
+      packet_count[set] = 0;
+      block_count[set] = 0;
+      cycle_sum[set] = 0;
+      key_loads[set] = 0;
+      session_count[set] = 0;
+    end
+  end
+
+  always @(posedge clk) begin
+    packet_t packet;
+    int      found;
+
+    if (!rst_n) begin
+      if (packets.size() != 0) begin
+        errors++;
+        $display("error: cycle %0d: reset drops %0d packets", cycle, packets.size());
+      end
+      packets.delete();
+    end else begin
+
+      // Arm the session's next packet
+      if (expect_valid) begin
+        packet.session = expect_session;
+        packet.set = expect_set;
+        packet.blocks = expect_blocks;
+        packet.resident = expect_resident;
+        packet.sent = 0;
+        packet.results = 0;
+        packet.started = 1'b0;
+        packets.push_back(packet);
+        session_count[expect_set] = expect_sessions;
+      end
+
+      // Start it at its first block
+      if (ing_valid && ing_sb[11:8] == 4'd0) begin
+        foreach (packets[i]) begin
+          if (!packets[i].started && packets[i].session == ing_sb[7:0]) begin
+            packets[i].started = 1'b1;
+            packets[i].sent = cycle;
+          end
+        end
+      end
+
+      // Count its results, and take its time at the last
+      // A first result later than a resident block's shows a key load.
+      if (egr_valid && egr_sb[11:8] == 4'd0) begin
+        found = -1;
+        foreach (packets[i]) begin
+          if (found < 0 && packets[i].started && packets[i].session == egr_sb[7:0]) found = i;
+        end
+        if (found >= 0) begin
+          packets[found].results++;
+          if (packets[found].results == 1 && cycle - packets[found].sent > packets[found].resident) begin
+            key_loads[packets[found].set]++;
+          end
+          if (packets[found].results == packets[found].blocks) begin
+            packet = packets[found];
+            packets.delete(found);
+            packet_count[packet.set]++;
+            block_count[packet.set] += packet.blocks;
+            cycle_sum[packet.set] += cycle - packet.sent;
+          end
+        end
+      end
+    end
+    waiting = packets.size();
+  end
+
+  // Print the figures of each workload
+  // The first workload's figures have the plain names, the second's name its session count.
+  task automatic report();
+    string suffix;
+    for (int set = 0; set < 2; set++) begin
+      if (block_count[set] != 0) begin
+        suffix = (set == 0) ? "" : $sformatf("_%0d_sessions", session_count[set]);
+        $display("bench: %0d packets of %0d sessions, %0d blocks in %0d cycles, %0d answered later than resident",
+                 packet_count[set], session_count[set], block_count[set], cycle_sum[set], key_loads[set]);
+        $display("FIGURE packet_block_interval_cycles%s %0.3f", suffix, real'(cycle_sum[set]) / real'(block_count[set]));
+        $display("FIGURE packet_key_loads%s %0d", suffix, key_loads[set]);
+      end
+    end
+  endtask
+
+endmodule
