Top-level testbench: vectors from the folder that +vectors names
diff --git a/tb/crypto_tile_tb.sv b/tb/crypto_tile_tb.sv
index 20c2374..26ebdcc 100644
--- a/tb/crypto_tile_tb.sv
+++ b/tb/crypto_tile_tb.sv
@@ -372,6 +372,8 @@ module crypto_tile_tb;
     int operation;
     logic [127:0] data;
     logic [15:0] sb;
+    string vectors;
+    int stimulus_file;
 
     // Read the run's files
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -383,7 +385,18 @@ module crypto_tile_tb;
     void'($value$plusargs("error_limit=%d", error_print_limit));
     random_state = (seed * 32'h9e3779b9) ^ 32'h5bd1e995;
     if (random_state == 0) random_state = 1;
-    $readmemh({"tb/vectors/", test_name, ".stim.hex"}, program_memory);
+
+    // Take the vectors from the folder that +vectors names
+    // A missing file would read as an empty program, which passes, so it fails here.
+    vectors = "tb/vectors";
+    void'($value$plusargs("vectors=%s", vectors));
+    stimulus_file = $fopen({vectors, "/", test_name, ".stim.hex"}, "r");
+    if (stimulus_file == 0) begin
+      $display("BENCH FAIL no file %s/%s.stim.hex", vectors, test_name);
+      $finish;
+    end
+    $fclose(stimulus_file);
+    $readmemh({vectors, "/", test_name, ".stim.hex"}, program_memory);
     $readmemh("ucode/ucode.hex", ucode_image);
     $readmemh("ucode/patterns.hex", pattern_image);
     $display("bench: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
diff --git a/tb/result_scoreboard.sv b/tb/result_scoreboard.sv
index db9e883..db7636b 100644
--- a/tb/result_scoreboard.sv
+++ b/tb/result_scoreboard.sv
@@ -24,14 +24,17 @@ module result_scoreboard (
 
   initial begin
     string test_name;
+    string vectors;
 
     outstanding = 0;
     received = 0;
     errors = 0;
     void'($value$plusargs("error_limit=%d", error_print_limit));
     for (int session = 0; session < 256; session++) session_results[session] = 0;
+    vectors = "tb/vectors";
+    void'($value$plusargs("vectors=%s", vectors));
     if ($value$plusargs("test=%s", test_name)) begin
-      $readmemh({"tb/vectors/", test_name, ".expect.hex"}, expected);
+      $readmemh({vectors, "/", test_name, ".expect.hex"}, expected);
     end
   end
 
