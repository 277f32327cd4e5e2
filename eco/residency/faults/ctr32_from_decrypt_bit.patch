deliberate test bug: ctr32 read from the decrypt bit [8] of the mode word, planted as a further patch of the release 1.5 copy
--- /dev/null
+++ b/eco/residency/zz_fault.patch
@@ -0,0 +1,12 @@
+deliberate test bug: ctr32 read from the decrypt bit [8] of the mode word
+--- a/rtl/dispatch/dispatch_beat_former.sv
++++ b/rtl/dispatch/dispatch_beat_former.sv
+@@ -37,7 +37,7 @@
+   assign is_cfb = (mode_word[6:4] == 3'd2);
+   assign is_ofb = (mode_word[6:4] == 3'd3);
+   assign is_ctr = (mode_word[6:4] == 3'd4);
+-  assign ctr32 = mode_word[9];
++  assign ctr32 = mode_word[8];
+   assign two_slot = (cipher == 3'd4) || (cipher == 3'd5);
+ 
+   // Run the forward cipher in the feedback modes
