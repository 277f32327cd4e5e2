deliberate test bug: the 32-bit counter carries into bit 32, planted as a further patch of the release 1.5 copy
--- /dev/null
+++ b/eco/residency/zz_fault.patch
@@ -0,0 +1,12 @@
+deliberate test bug: the 32-bit counter carries into bit 32
+--- a/rtl/dispatch/dispatch_beat_former.sv
++++ b/rtl/dispatch/dispatch_beat_former.sv
+@@ -71,7 +71,7 @@
+   assign counter_low = {1'b0, chain[63:0]} + 65'd1;
+   assign counter_carry = counter_low[64] && (cipher != 3'd5) && !ctr32;
+   assign counter_high = chain[127:64] + {63'd0, counter_carry};
+-  assign counter_middle = ctr32 ? chain[63:32] : counter_low[63:32];
++  assign counter_middle = counter_low[63:32];
+   assign counter_next = {counter_high, counter_middle, counter_low[31:0]};
+ 
+   // Update the chaining value of the decrypting feedback modes and CTR
