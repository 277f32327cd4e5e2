Release 1.5: a CHAIN write keeps the session's residency; KEY_LO, KEY_HI and MODE writes clear it
--- a/rtl/dispatch/session_dispatch.sv
+++ b/rtl/dispatch/session_dispatch.sv
@@ -87,6 +87,7 @@
   logic [7:0]   ctx_address;
   logic         context_go;
   logic         context_chain;
+  logic         context_clears;
   logic         config_go;
   logic [35:0]  config_ctrl;
 
@@ -293,6 +294,11 @@
                           && !context_chain;
   assign ctx_address = lookup_fire ? lookup_session : head_session;
 
+  // Residency clear of a context write (release 1.5)
+  // A key or mode write clears the session's residency, so that its next block loads the key again. A chaining
+  // value write keeps it, because the round keys do not depend on the chaining value.
+  assign context_clears = context_go && !context_chain;
+
   // Context store
   ram_256x128 u_ctx_key_lo (
     .clk   (clk),
@@ -414,7 +420,7 @@
     .release_valid   (release_valid),
     .release_engine  (done_engine),
     .release_slot    (done_slot),
-    .clear_valid     (context_go),
+    .clear_valid     (context_clears),
     .clear_all       (config_go),
     .idle            (idle)
   );
