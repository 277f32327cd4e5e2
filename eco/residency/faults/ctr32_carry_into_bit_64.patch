deliberate test bug: the 32-bit counter of a 128-bit cipher carries into bit 64, planted as a further patch of the release 1.5 copy
--- /dev/null
+++ b/eco/residency/zz_fault.patch
@@ -0,0 +1,12 @@
+deliberate test bug: the 32-bit counter of a 128-bit cipher carries into bit 64
+--- a/rtl/dispatch/dispatch_beat_former.sv
++++ b/rtl/dispatch/dispatch_beat_former.sv
+@@ -69,7 +69,7 @@
+   // A triple-DES counter wraps in its low 64 bits, and a 32-bit counter in
+   // its low 32 bits for every cipher.
+   assign counter_low = {1'b0, chain[63:0]} + 65'd1;
+-  assign counter_carry = counter_low[64] && (cipher != 3'd5) && !ctr32;
++  assign counter_carry = counter_low[64] && (cipher != 3'd5);
+   assign counter_high = chain[127:64] + {63'd0, counter_carry};
+   assign counter_middle = ctr32 ? chain[63:32] : counter_low[63:32];
+   assign counter_next = {counter_high, counter_middle, counter_low[31:0]};
