deliberate test bug: a MODE write keeps the session's residency, planted as a further patch of the release 1.5 copy
--- /dev/null
+++ b/eco/residency/zz_fault.patch
@@ -0,0 +1,12 @@
+deliberate test bug: a MODE write keeps the session's residency
+--- a/rtl/dispatch/session_dispatch.sv
++++ b/rtl/dispatch/session_dispatch.sv
+@@ -297,7 +297,7 @@
+   // Residency clear of a context write (release 1.5)
+   // A key or mode write clears the session's residency, so that its next block loads the key again. A chaining
+   // value write keeps it, because the round keys do not depend on the chaining value.
+-  assign context_clears = context_go && !context_chain;
++  assign context_clears = context_go && !context_chain && !ctx_mode_write;
+ 
+   // Context store
+   ram_256x128 u_ctx_key_lo (
