Release 1.5: the latency monitor builds the patched bench with its packet monitor
--- a/tb/latency/run_latency.sh
+++ b/tb/latency/run_latency.sh
@@ -32,7 +32,7 @@
   exit 1
 fi
 bench=(tb/crypto_tile_tb.sv tb/result_scoreboard.sv tb/egress_stop.sv tb/interval_monitor.sv tb/result_timing.sv tb/watchdog.sv
-       tb/latency/engine_probe.sv tb/latency/engine_bind.sv tb/latency/latency_tb.sv)
+       tb/packet_monitor.sv tb/latency/engine_probe.sv tb/latency/engine_bind.sv tb/latency/latency_tb.sv)
 
 # Build the monitor with the design
 echo "latency: building in $build"
