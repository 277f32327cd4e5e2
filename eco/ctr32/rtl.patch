--- a/rtl/dispatch/dispatch_beat_former.sv
+++ b/rtl/dispatch/dispatch_beat_former.sv
@@ -21,9 +21,12 @@
   logic         is_cfb;
   logic         is_ofb;
   logic         is_ctr;
+  logic         ctr32;
   logic         feedback;
   logic [64:0]  counter_low;
+  logic         counter_carry;
   logic [63:0]  counter_high;
+  logic [31:0]  counter_middle;
   logic [127:0] counter_next;
 
   // Decode the mode word
@@ -34,6 +37,7 @@
   assign is_cfb = (mode_word[6:4] == 3'd2);
   assign is_ofb = (mode_word[6:4] == 3'd3);
   assign is_ctr = (mode_word[6:4] == 3'd4);
+  assign ctr32 = mode_word[9];
   assign two_slot = (cipher == 3'd4) || (cipher == 3'd5);
 
   // Run the forward cipher in the feedback modes
@@ -62,10 +66,13 @@
   assign operand_data = is_cbc ? chain : block;
 
   // Step the counter
-  // A triple-DES counter wraps in its low 64 bits.
+  // A triple-DES counter wraps in its low 64 bits, and a 32-bit counter in
+  // its low 32 bits for every cipher.
   assign counter_low = {1'b0, chain[63:0]} + 65'd1;
-  assign counter_high = chain[127:64] + {63'd0, counter_low[64] && (cipher != 3'd5)};
-  assign counter_next = {counter_high, counter_low[63:0]};
+  assign counter_carry = counter_low[64] && (cipher != 3'd5) && !ctr32;
+  assign counter_high = chain[127:64] + {63'd0, counter_carry};
+  assign counter_middle = ctr32 ? chain[63:32] : counter_low[63:32];
+  assign counter_next = {counter_high, counter_middle, counter_low[31:0]};
 
   // Update the chaining value of the decrypting feedback modes and CTR
   assign update_valid = ((is_cbc || is_cfb) && decrypt) || is_ctr;
