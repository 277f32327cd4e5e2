Release 1.5: directed residency cases at dispatch and at the tile, the packet workload, and the context-write case's new key count
--- a/tb/gen_vectors.py
+++ b/tb/gen_vectors.py
@@ -17,6 +17,7 @@ from model import asm  # noqa: E402
 from model import tile as tile_model  # noqa: E402
 from model.ciphers import CIPHERS  # noqa: E402
 from model.modes import MODES  # noqa: E402
+from model.residency import Residency  # noqa: E402
 
 # Ingress beat types
 DATA, KEY_LO, KEY_HI, CHAIN, MODE = range(5)
@@ -24,7 +25,7 @@ RESERVED_TYPES = range(7, 16)
 
 # Bench program operations
 (OP_END, OP_BEAT, OP_IDLE, OP_DRAIN, OP_RESET, OP_CONFIG, OP_HOLD, OP_PACE, OP_DEPTH, OP_CREDITS, OP_HELD,
- OP_MEASURE, OP_WITHIN, OP_TIMED) = range(14)
+ OP_MEASURE, OP_WITHIN, OP_TIMED, OP_PACKET) = range(15)
 
 TWO_SLOT = ("camellia256", "tdes")
 RESIDENT_TDES_CYCLES = 140
@@ -198,6 +199,9 @@ class Run:
     def consecutive(self, results):
         self.op(OP_TIMED, 0, results | 1 << 32)
 
+    def packet(self, session, blocks, resident_cycles, sessions, figure_set):
+        self.op(OP_PACKET, session | figure_set << 8, blocks | resident_cycles << 32 | sessions << 48)
+
     def timed_block(self, session, cycles):
         self.timed(session, cycles)
         self.block(session, 1)
@@ -912,9 +916,143 @@ def pairs_run():
         times = result_times.EngineTimes(0)
         times.add(0, "tdes", "ecb", False, key=True)
         run.timed_block(session, times.results()[0])
+
+    # Context writes and the residency rule of release 1.5
+    residency_sections(run)
     return run
 
 
+# Cycles to wait after a configuration load before a timed block
+# The engines take the last pattern beats up to 13 cycles after the bench has
+# sent them, and a block behind them would leave later than on an idle tile.
+IDLE_AFTER_CONFIG = 20
+
+
+# Send blocks of one session back to back to an idle tile, each timed
+# The residency model gives each block's engine and slot and whether it loads
+# its key, and the latency budget and the ISS give its result's cycle.
+def timed_burst(run, table, session, count, mode, decrypt=False):
+    cipher = run.ciphers[session]
+    choices = [table.block(session, cipher) for _ in range(count)]
+    times = result_times.EngineTimes(choices[0].engine)
+    for index, choice in enumerate(choices):
+        times.add(index, cipher, mode, decrypt, slot=choice.slot, key=choice.key)
+    for index, result in enumerate(times.results()):
+        run.timed(session, result - index)
+        run.block(session)
+    run.drain()
+    run.idle(10)
+    table.drain()
+    return choices
+
+
+# Write one context field, in the bench and in the residency model
+def context_write(run, table, session, kind, data):
+    run.beat(kind, session, data)
+    table.context_write(session, kind)
+
+
+# Reset the tile, which clears every slot
+def reset_tile(run, table):
+    run.reset(16)
+    run.idle(40)
+    run.check_credits(8)
+    table.reset()
+
+
+# Context writes of every type on a resident session, a configuration load and a pair beside an idle key
+def residency_sections(run):
+    table = Residency()
+    reset_tile(run, table)
+
+    # Write a new counter block to a resident session
+    # The CHAIN write keeps the key, so the blocks right after it take the
+    # resident blocks' times.
+    session = 230
+    run.context(session, "aes128", "ctr")
+    run.idle(20)
+    timed_burst(run, table, session, 1, "ctr")
+    context_write(run, table, session, CHAIN, run.word())
+    timed_burst(run, table, session, 3, "ctr")
+    context_write(run, table, session, CHAIN, run.word())
+    context_write(run, table, session, CHAIN, run.word())
+    timed_burst(run, table, session, 2, "ctr")
+
+    # Write a key, then a counter block
+    # The key write clears the residency, so the next block loads the new key.
+    for kind in (KEY_LO, KEY_HI):
+        context_write(run, table, session, kind, run.word())
+        context_write(run, table, session, CHAIN, run.word())
+        timed_burst(run, table, session, 2, "ctr")
+
+    # Change the mode alone, then the cipher alone
+    # The second MODE write switches AES-128 to triple DES with no key write,
+    # so the next block takes a pair and loads the key store's 192 bits.
+    context_write(run, table, session, MODE, tile_model.mode_word("aes128", "ctr", True))
+    timed_burst(run, table, session, 2, "ctr", True)
+    context_write(run, table, session, MODE, tile_model.mode_word("tdes", "ctr", False))
+    run.ciphers[session] = "tdes"
+    choice = timed_burst(run, table, session, 2, "ctr")[0]
+    if (choice.engine, choice.slot) != (0, 0):
+        raise RuntimeError(f"{run.name}: the triple-DES session expected on engine 0 pair 0, model gave {choice}")
+
+    # Load the microcode and patterns, then write a counter block
+    # The load clears every slot, so the block after the CHAIN write loads its key.
+    run.config()
+    table.configuration_load()
+    run.idle(IDLE_AFTER_CONFIG)
+    context_write(run, table, session, CHAIN, run.word() & MASK_64)
+    timed_burst(run, table, session, 2, "ctr")
+
+    # Bring a pair session to an engine with a free pair and a pair half held by an idle key
+    # After a reset the single-slot session takes slot 0 of engine 0. Slot 1
+    # is then the least recently used qualifying slot, so the pair session
+    # takes pair 0 and evicts the single-slot key, although pair 1 is wholly
+    # free. The single-slot session loads its key again, into slot 2.
+    reset_tile(run, table)
+    single, pair = 231, 232
+    run.context(single, "aes128", "ecb")
+    run.context(pair, "tdes", "cbc", True)
+    run.idle(20)
+    expected = [(single, 0, 0), (pair, 0, 0), (single, 0, 2)]
+    for session, engine, slot in expected:
+        choice = timed_burst(run, table, session, 1, "cbc" if session == pair else "ecb", session == pair)[0]
+        if (choice.engine, choice.slot, choice.key) != (engine, slot, True):
+            raise RuntimeError(f"{run.name}: session {session} expected on engine {engine} slot {slot}, "
+                               f"model gave {choice}")
+
+    # Write a counter block while every slot is busy
+    # Eight groups of four new sessions put group k in slot k of every
+    # engine. With the egress credits withheld, one block of each keeps all 32
+    # slots busy. The CHAIN write waits at the input stage for its session's
+    # block, and a new session's block behind it waits for a slot.
+    reset_tile(run, table)
+    groups = [list(range(100 + 4 * group, 104 + 4 * group)) for group in range(8)]
+    residents = sum(groups, [])
+    newcomer = 140
+    for session in residents:
+        run.context(session, "aes128", "ctr")
+    run.context(newcomer, "aes128", "ecb")
+    run.idle(20)
+    for group in groups:
+        for session in group:
+            run.block(session)
+        run.drain()
+    run.hold(True)
+    for session in residents[:8]:
+        run.block(session)
+    run.idle(400)
+    for session in residents:
+        run.block(session)
+    run.idle(200)
+    run.beat(CHAIN, residents[5], run.word())
+    run.block(residents[5])
+    run.block(newcomer)
+    run.idle(400)
+    run.hold(False)
+    run.drain()
+
+
 # Context writes and microcode loads between blocks
 def rekey_run():
     run = Run("rekey")
@@ -960,9 +1098,39 @@ def rekey_run():
         for index in range(32):
             run.block(traffic[(index * 3) % len(traffic)])
     run.drain()
+
+    # Packets of one CHAIN write and a few blocks
+    packet_sections(run)
     return run
 
 
+# Packet workload of release 1.5
+# Sessions take turns to send a packet, a new counter block and four CTR
+# blocks, each to an idle tile. Every new session then goes to engine 0 (see
+# Equal load in the specification). At 8 sessions the CHAIN writes keep every
+# key resident, and past 8 every packet evicts the oldest key of engine 0.
+# The bench measures from the second round, once every session has been seen.
+PACKET_BLOCKS = 4
+
+
+def packet_sections(run):
+    table = Residency()
+    for figure_set, (count, rounds) in enumerate(((8, 4), (12, 3))):
+        reset_tile(run, table)
+        sessions = list(range(160, 160 + count))
+        for session in sessions:
+            run.context(session, "aes128", "ctr")
+        run.idle(20)
+        resident = result_times.EngineTimes(0)
+        resident.add(0, "aes128", "ctr", False)
+        for round_number in range(rounds):
+            for session in sessions:
+                context_write(run, table, session, CHAIN, run.word())
+                if round_number:
+                    run.packet(session, PACKET_BLOCKS, resident.results()[0], count, figure_set)
+                timed_burst(run, table, session, PACKET_BLOCKS, "ctr")
+
+
 # Results held back by withheld egress credits
 def burst_run():
     run = Run("burst")
--- a/tests/dispatch/run.sh
+++ b/tests/dispatch/run.sh
@@ -3,7 +3,7 @@
 set -u
 root=$(cd "$(dirname "$0")/../.." && pwd)
 work=${DISPATCH_BUILD:-$root/build/dispatch/sim}
-cases=${*:-latency forwarding chained_full_queue new_session_burst two_slot_key context_write config_set_aside config_reloads_keys done_burst random_mix slot_wait_with_set_aside reentry_with_two_set_aside chain_write_between_blocks pair_odd_slot_busy issue_queue_full ctr_forward_under_done_traffic set_aside_holds_pairs ctr32_wrap ctr32_forward_wrap ctr32_mode_change}
+cases=${*:-latency forwarding chained_full_queue new_session_burst two_slot_key context_write config_set_aside config_reloads_keys done_burst random_mix slot_wait_with_set_aside reentry_with_two_set_aside chain_write_between_blocks pair_odd_slot_busy issue_queue_full ctr_forward_under_done_traffic set_aside_holds_pairs ctr32_wrap ctr32_forward_wrap ctr32_mode_change chain_keeps_residency key_then_chain mode_then_block config_then_chain pair_beside_idle_key every_slot_busy use_order_per_engine reset_between_fills set_aside_every_slot}
 
 # Build the simulator
 sources=(
--- a/tests/dispatch/tb_session_dispatch.sv
+++ b/tests/dispatch/tb_session_dispatch.sv
@@ -171,6 +171,7 @@
   in_beat_t send_queue[$];
   int       in_credits = 0;
   longint   data_sent_cycle [$];
+  longint   session_sent [256][$];
 
   task automatic send_beat(input logic [1:0] kind, input int type_code, input int session, input bit last,
                            input logic [127:0] data);
@@ -243,6 +244,7 @@
         in_credits = in_credits - 1;
         if (beat.kind == CLASS_DATA) begin
           data_sent_cycle.push_back(cycle);
+          session_sent[int'(beat.sb[7:0])].push_back(cycle);
         end
       end
     end
@@ -664,6 +666,47 @@
   int map_engine [256];
   int map_slot [256];
   int key_loads [256];
+  int key_beats [256];
+  longint session_request [256][$];
+  bit     session_key_follows [256][$];
+
+  always @(posedge clk) begin
+    for (int e = 0; e < 4; e++) begin
+      if (rst_n && req_valid[e] && (req_ctrl[e][2:0] == 3'd0)) begin
+        session_request[int'(req_ctrl[e][10:3])].push_back(cycle);
+        session_key_follows[int'(req_ctrl[e][10:3])].push_back(req_ctrl[e][19]);
+      end
+      if (rst_n && req_valid[e] && (req_ctrl[e][2:0] == 3'd2)) begin
+        key_beats[int'(req_ctrl[e][10:3])]++;
+      end
+    end
+  end
+
+  // Check that both slots of every pair choice qualify
+  // The choice registered for C4 comes from the slot table of the cycle
+  // before, so the table is sampled at each falling edge and the choice is
+  // judged at the next one.
+  bit [31:0] qualify_before = '0;
+  int        pair_checks = 0;
+  int        pair_taken = 0;
+
+  always @(negedge clk) begin
+    if (rst_n && dut.reset_n && dut.u_residency.pair_valid_q) begin
+      int first;
+      first = 8 * int'(dut.u_residency.pair_engine_q) + int'(dut.u_residency.pair_slot_q);
+      pair_checks++;
+      pair_taken += int'(dut.accept && !dut.hit_valid && dut.two_slot);
+      if (!qualify_before[first] || !qualify_before[first + 1]) begin
+        $display("ERROR %0d: pair choice engine %0d slot %0d, but slots %0d and %0d qualify %0b%0b", cycle,
+                 dut.u_residency.pair_engine_q, dut.u_residency.pair_slot_q, first % 8, first % 8 + 1,
+                 qualify_before[first], qualify_before[first + 1]);
+        errors++;
+      end
+    end
+    for (int i = 0; i < 32; i++) begin
+      qualify_before[i] = !dut.u_residency.slot_valid[i] || !dut.u_residency.busy[i];
+    end
+  end
 
   always @(posedge clk) begin
     for (int e = 0; e < 4; e++) begin
@@ -853,8 +896,8 @@
     end
     wait_results(5000);
     $display("session 150 loaded its key %0d times", key_loads[150]);
-    if (key_loads[150] != 3) begin
-      $display("ERROR: expected a key load for the first block and after each of two context writes");
+    if (key_loads[150] != 2) begin
+      $display("ERROR: expected a key load for the first block and after the key and mode writes, none after the CHAIN write");
       errors++;
     end
   endtask
@@ -1545,6 +1588,444 @@
     check_counters(210, 217);
   endtask
 
+  // Cases of the residency rule (release 1.5)
+
+  // Check the request cycles of a session's last blocks
+  // An uncontended block reaches its request port four cycles after its in_
+  // beat (C1 to C5). Lookups start at most every other cycle, and the next
+  // one waits until the issue register holds at most two beats, so a block of
+  // n beats holds the next block's request until n cycles after its own.
+  task automatic check_requests(input int s, input int count, input bit key_first, input bit has_operand,
+                                input int key_beats_before);
+    int     first;
+    int     beats;
+    longint want;
+    first = session_sent[s].size() - count;
+    if ((first < 0) || (session_request[s].size() != session_sent[s].size())) begin
+      $display("ERROR: session %0d sent %0d blocks and %0d reached an engine", s, session_sent[s].size(),
+               session_request[s].size());
+      errors++;
+      return;
+    end
+    want = 0;
+    beats = 0;
+    for (int i = first; i < first + count; i++) begin
+      bit key;
+      key = key_first && (i == first);
+      if (i == first) begin
+        want = session_sent[s][i] + 5;
+      end else begin
+        want = (session_sent[s][i] + 5 > want + beats) ? session_sent[s][i] + 5 : want + beats;
+      end
+      beats = 1 + int'(has_operand) + 2 * int'(key);
+      beats = (beats < 2) ? 2 : beats;
+      $display("session %0d block %0d: request %0d cycles after its in_ beat, expected %0d, key_follows %0d",
+               s, i, session_request[s][i] - session_sent[s][i] - 1, want - session_sent[s][i] - 1,
+               session_key_follows[s][i]);
+      if (session_request[s][i] != want) begin
+        $display("ERROR: session %0d block %0d reached its engine in cycle %0d, expected %0d", s, i,
+                 session_request[s][i], want);
+        errors++;
+      end
+      if (session_key_follows[s][i] != key) begin
+        $display("ERROR: session %0d block %0d has key_follows %0d, expected %0d", s, i,
+                 session_key_follows[s][i], key);
+        errors++;
+      end
+    end
+    if (key_beats[s] - key_beats_before != 2 * int'(key_first)) begin
+      $display("ERROR: session %0d sent %0d key beats, expected %0d", s, key_beats[s] - key_beats_before,
+               2 * int'(key_first));
+      errors++;
+    end
+  endtask
+
+  // Send blocks of one session back to back to an idle partition and check their requests
+  task automatic send_burst(input int s, input int count, input bit key_first, input bit has_operand);
+    int key_beats_start;
+    key_beats_start = key_beats[s];
+    for (int b = 0; b < count; b++) begin
+      send_data(s, random_block(), b == count - 1);
+    end
+    wait_results(2000);
+    wait_idle();
+    check_requests(s, count, key_first, has_operand, key_beats_start);
+  endtask
+
+  task automatic test_chain_keeps_residency();
+    setup_session(40, 0, MODE_CTR, 1'b0, random_block());
+    setup_session(41, 5, MODE_CTR, 1'b0, random_block() & 128'hffff_ffff_ffff_ffff);
+    setup_session(42, 0, MODE_CBC, 1'b0, random_block());
+    wait_sent();
+    run_cycles(20);
+
+    // Load each key, then write a new counter block or IV and send blocks right behind it
+    send_burst(40, 1, 1'b1, 1'b1);
+    send_context(40, TYPE_CHAIN, random_block());
+    send_burst(40, 3, 1'b0, 1'b1);
+    send_burst(41, 1, 1'b1, 1'b1);
+    send_context(41, TYPE_CHAIN, random_block() & 128'hffff_ffff_ffff_ffff);
+    send_burst(41, 2, 1'b0, 1'b1);
+    send_burst(42, 1, 1'b1, 1'b0);
+    send_context(42, TYPE_CHAIN, random_block());
+    send_context(42, TYPE_CHAIN, random_block());
+    send_burst(42, 1, 1'b0, 1'b0);
+    for (int s = 40; s < 43; s++) begin
+      $display("session %0d loaded its key %0d times on engine %0d slot %0d", s, key_loads[s], map_engine[s],
+               map_slot[s]);
+      if (key_loads[s] != 1) begin
+        $display("ERROR: session %0d loaded its key again after a CHAIN write", s);
+        errors++;
+      end
+    end
+  endtask
+
+  task automatic test_key_then_chain();
+    setup_session(43, 1, MODE_CTR, 1'b0, random_block());
+    wait_sent();
+    run_cycles(20);
+    send_burst(43, 1, 1'b1, 1'b1);
+
+    // Write each key half, then a counter block
+    send_context(43, TYPE_KEY_LO, random_block());
+    send_context(43, TYPE_CHAIN, random_block());
+    send_burst(43, 2, 1'b1, 1'b1);
+    send_context(43, TYPE_KEY_HI, random_block());
+    send_context(43, TYPE_CHAIN, random_block());
+    send_burst(43, 2, 1'b1, 1'b1);
+    $display("session 43 loaded its key %0d times", key_loads[43]);
+    if (key_loads[43] != 3) begin
+      $display("ERROR: expected a key load for the first block and after each key write");
+      errors++;
+    end
+  endtask
+
+  task automatic test_mode_then_block();
+    setup_session(44, 0, MODE_CTR, 1'b0, random_block());
+    setup_session(45, 0, MODE_ECB, 1'b0, random_block());
+    wait_sent();
+    run_cycles(20);
+    send_burst(44, 1, 1'b1, 1'b1);
+    send_burst(45, 1, 1'b1, 1'b0);
+    $display("sessions 44 and 45 on engine %0d slot %0d and engine %0d slot %0d", map_engine[44], map_slot[44],
+             map_engine[45], map_slot[45]);
+
+    // Change the mode, then the cipher alone
+    // The second write makes session 44 a triple-DES session with no key
+    // write. Its slot 0 was cleared and is the oldest, so it takes pair 0 of
+    // the idle engine 0 and evicts session 45 from slot 1.
+    write_mode(44, 0, MODE_CBC, 1'b1, 1'b0);
+    send_burst(44, 2, 1'b1, 1'b1);
+    write_mode(44, 5, MODE_CTR, 1'b0, 1'b0);
+    send_context(44, TYPE_CHAIN, random_block() & 128'hffff_ffff_ffff_ffff);
+    send_burst(44, 2, 1'b1, 1'b1);
+    $display("triple-DES session 44 took engine %0d slot %0d", map_engine[44], map_slot[44]);
+    if ((map_engine[44] != 0) || (map_slot[44] != 0) || (map_cipher[44] != 5)) begin
+      $display("ERROR: expected the triple-DES key on engine 0 pair 0");
+      errors++;
+    end
+    send_burst(45, 1, 1'b1, 1'b0);
+    $display("session 45 loaded its key again on engine %0d slot %0d", map_engine[45], map_slot[45]);
+  endtask
+
+  task automatic test_config_then_chain();
+    setup_session(46, 2, MODE_CTR, 1'b0, random_block());
+    wait_sent();
+    run_cycles(20);
+    send_burst(46, 1, 1'b1, 1'b1);
+
+    // Load a microcode word, then write a counter block
+    send_beat(CLASS_CONFIG, TYPE_UCODE, 12, 1'b0, random_block());
+    send_context(46, TYPE_CHAIN, random_block());
+    send_burst(46, 2, 1'b1, 1'b1);
+    if (key_loads[46] != 2) begin
+      $display("ERROR: session 46 loaded its key %0d times, expected 2", key_loads[46]);
+      errors++;
+    end
+  endtask
+
+  task automatic test_pair_beside_idle_key();
+    setup_session(47, 0, MODE_ECB, 1'b0, random_block());
+    setup_session(48, 5, MODE_CBC, 1'b1, random_block() & 128'hffff_ffff_ffff_ffff);
+    wait_sent();
+    run_cycles(20);
+
+    // Put a single-slot key in slot 0 of engine 0, then bring a pair session
+    // Pair 0 holds the idle key in slot 0 and a free slot 1, and pairs 1 to 3
+    // are free. Slot 1 is the least recently used qualifying slot, so the
+    // pair session takes pair 0 and evicts the idle key.
+    send_burst(47, 1, 1'b1, 1'b0);
+    send_burst(48, 1, 1'b1, 1'b1);
+    $display("single-slot session 47 held engine 0 slot 0, pair session 48 took engine %0d slot %0d",
+             map_engine[48], map_slot[48]);
+    if ((map_engine[48] != 0) || (map_slot[48] != 0)) begin
+      $display("ERROR: expected the pair session on engine 0 pair 0, the pair of the least recently used slot");
+      errors++;
+    end
+
+    // The evicted session loads its key again, into the oldest free slot
+    send_burst(47, 1, 1'b1, 1'b0);
+    $display("session 47 loaded its key again on engine %0d slot %0d", map_engine[47], map_slot[47]);
+    if ((map_engine[47] != 0) || (map_slot[47] != 2)) begin
+      $display("ERROR: expected session 47 on engine 0 slot 2");
+      errors++;
+    end
+  endtask
+
+  task automatic test_every_slot_busy();
+    int chained;
+    int loads_before;
+    int engine_before;
+    int slot_before;
+    bit filled;
+    fill_slots(100);
+    filled = 1'b1;
+    for (int e = 0; e < 4; e++) begin
+      for (int k = 0; k < 8; k++) begin
+        filled = filled && (session_at(100, e, k) >= 0);
+      end
+    end
+    if (!filled) begin
+      $display("ERROR: the fill left a slot without a session");
+      errors++;
+      return;
+    end
+    setup_session(140, 0, MODE_ECB, 1'b0, random_block());
+    wait_sent();
+    run_cycles(20);
+
+    // Keep every slot busy with one held block of each session
+    done_manual_hold = 1'b1;
+    for (int s = 100; s < 132; s++) begin
+      send_data(s, random_block(), 1'b1);
+    end
+    wait_sent();
+    run_cycles(100);
+
+    // A CHAIN write waits for its session's block, and the beats behind it wait too
+    chained = session_at(100, 1, 3);
+    loads_before = key_loads[chained];
+    engine_before = map_engine[chained];
+    slot_before = map_slot[chained];
+    map_engine[140] = -1;
+    send_context(chained, TYPE_CHAIN, random_block());
+    send_data(chained, random_block(), 1'b1);
+    send_data(140, random_block(), 1'b1);
+    wait_sent();
+    run_cycles(200);
+    if (!(dut.head_context && (dut.head_session == 8'(chained)))) begin
+      $display("ERROR: the CHAIN write of session %0d is not waiting at the input stage", chained);
+      errors++;
+    end
+    if ((session_request[chained].size() != session_sent[chained].size() - 1) || (map_engine[140] >= 0)) begin
+      $display("ERROR: a block behind the waiting CHAIN write reached an engine");
+      errors++;
+    end
+
+    // Release the results
+    done_manual_hold = 1'b0;
+    wait_results(5000);
+    $display("session %0d stayed on engine %0d slot %0d with %0d key loads; session 140 took engine %0d slot %0d",
+             chained, map_engine[chained], map_slot[chained], key_loads[chained], map_engine[140], map_slot[140]);
+    if ((key_loads[chained] != loads_before) || (map_engine[chained] != engine_before)
+        || (map_slot[chained] != slot_before) || session_key_follows[chained][session_key_follows[chained].size() - 1]) begin
+      $display("ERROR: session %0d lost its key through the CHAIN write", chained);
+      errors++;
+    end
+    if (map_engine[140] < 0) begin
+      $display("ERROR: session 140 found no slot after the release");
+      errors++;
+    end
+  endtask
+
+  // Cases for the use order, the slot pairs and counts, and the issue queue
+
+  // Send a new session's block to engine e while the engines below it hold a block each
+  // The load rule gives a new session the least loaded engine, lower first on a tie, so one held
+  // block on each lower engine steers it to engine e.
+  task automatic send_to_engine(input int s, input int e, input int holder_first, input int holder_slot);
+    for (int d = 0; d < e; d++) begin
+      engine_hold[d] = 1'b1;
+      send_data(session_at(holder_first, d, holder_slot), random_block(), 1'b1);
+    end
+    wait_sent();
+    run_cycles(20);
+    map_engine[s] = -1;
+    send_data(s, random_block(), 1'b1);
+    wait_sent();
+    run_cycles(40);
+    for (int d = 0; d < e; d++) begin
+      engine_hold[d] = 1'b0;
+    end
+    wait_results(2000);
+    wait_idle();
+  endtask
+
+  // Send one block to each session of engine e in the listed slots
+  task automatic touch_slots(input int first, input int e, input int slots [$]);
+    foreach (slots[i]) begin
+      send_data(session_at(first, e, slots[i]), random_block(), 1'b1);
+    end
+    wait_results(2000);
+    wait_idle();
+  endtask
+
+  task automatic expect_slot(input int s, input int e, input int slot, input string why);
+    $display("session %0d took engine %0d slot %0d, expected engine %0d slot %0d", s, map_engine[s], map_slot[s],
+             e, slot);
+    if ((map_engine[s] != e) || (map_slot[s] != slot)) begin
+      $display("ERROR: session %0d should take engine %0d slot %0d, %s", s, e, slot, why);
+      errors++;
+    end
+  endtask
+
+  task automatic expect_resident(input int s);
+    int loads;
+    loads = key_loads[s];
+    send_data(s, random_block(), 1'b1);
+    wait_results(2000);
+    wait_idle();
+    if (key_loads[s] != loads) begin
+      $display("ERROR: session %0d lost its key on engine %0d slot %0d", s, map_engine[s], map_slot[s]);
+      errors++;
+    end
+  endtask
+
+  task automatic test_use_order_per_engine();
+    int fresh;
+    int kept;
+    fill_slots(100);
+    for (int s = 140; s < 152; s++) begin
+      setup_session(s, 0, MODE_ECB, 1'b0, 128'd0);
+    end
+    wait_sent();
+    run_cycles(20);
+    fresh = 140;
+    for (int e = 0; e < 4; e++) begin
+      // Clear slot 0 alone while slot 5 is the least recently used resident key
+      touch_slots(100, e, '{0, 1, 2, 3, 4, 6, 7});
+      send_context(session_at(100, e, 0), TYPE_KEY_LO, random_block());
+      wait_sent();
+      run_cycles(20);
+      send_to_engine(fresh, e, 100, 3);
+      expect_slot(fresh, e, 0, "the slot that a key write cleared is the oldest");
+      fresh++;
+
+      // Slot 1 is the least recently used and slot 2 the next
+      touch_slots(100, e, '{3, 4, 5, 6, 7});
+      send_data(fresh - 1, random_block(), 1'b1);
+      wait_results(2000);
+      wait_idle();
+      send_to_engine(fresh, e, 100, 3);
+      expect_slot(fresh, e, 1, "the least recently used slot");
+      fresh++;
+
+      // Clear slot 6 alone and check that its neighbour keeps its key
+      kept = session_at(100, e, 7);
+      send_context(session_at(100, e, 6), TYPE_KEY_LO, random_block());
+      wait_sent();
+      run_cycles(20);
+      send_to_engine(fresh, e, 100, 3);
+      expect_slot(fresh, e, 6, "the slot that a key write cleared is the oldest");
+      fresh++;
+      expect_resident(kept);
+    end
+  endtask
+
+  // Queue beats for engine 3 behind its six credits, then let them drain
+  task automatic queue_for_engine_3(input int first);
+    engine_hold[3] = 1'b1;
+    for (int k = 0; k < 8; k++) begin
+      send_data(session_at(first, 3, k), random_block(), 1'b1);
+    end
+    send_data(session_at(first, 3, 5), random_block(), 1'b1);
+    wait_sent();
+    run_cycles(40);
+    require(dut.u_issue_queue.queue_count[3] != 5'd0, "beats queued for engine 3");
+    engine_hold[3] = 1'b0;
+    wait_results(2000);
+    wait_idle();
+  endtask
+
+  task automatic test_reset_between_fills();
+    // Leave the issue queue of engine 3 and the use order away from their reset state
+    // Engine 3 takes no beat while it is held, so the beats past its six credits are queued.
+    fill_slots(100);
+    queue_for_engine_3(100);
+
+    // Reset for the specification's minimum of 16 cycles, then fill again
+    $display("%0d: reset for 16 cycles", cycle);
+    rst_n = 1'b0;
+    run_cycles(16);
+    rst_n = 1'b1;
+    run_cycles(20);
+    fill_slots(140);
+    queue_for_engine_3(140);
+    for (int s = 140; s < 172; s++) begin
+      expect_resident(s);
+    end
+  endtask
+
+  task automatic test_set_aside_every_slot();
+    int s;
+    int set_aside_before;
+    int order [4][$];
+    for (s = 100; s < 132; s++) begin
+      setup_session(s, 0, MODE_CBC, 1'b0, random_block());
+    end
+    wait_sent();
+    run_cycles(20);
+    for (s = 100; s < 132; s++) begin
+      map_engine[s] = -1;
+      send_data(s, random_block(), 1'b1);
+    end
+    wait_results(5000);
+    wait_idle();
+    for (s = 140; s < 172; s++) begin
+      setup_session(s, 0, MODE_ECB, 1'b0, 128'd0);
+      map_engine[s] = -1;
+    end
+    wait_sent();
+    run_cycles(20);
+
+    // Send two chained blocks to every slot in turn, so the second is set aside
+    set_aside_before = count_set_aside;
+    for (int e = 0; e < 4; e++) begin
+      order[e] = {};
+      for (int k = 0; k < 8; k++) begin
+        if (session_at(100, e, k) < 0) begin
+          order[e].push_front(k);
+        end
+      end
+      if (order[e].size() > 1) begin
+        $display("ERROR: the fill left %0d slots of engine %0d free", order[e].size(), e);
+        errors++;
+      end
+      for (int k = 0; k < 8; k++) begin
+        s = session_at(100, e, k);
+        if (s < 0) begin
+          continue;
+        end
+        order[e].push_back(k);
+        send_data(s, random_block(), 1'b0);
+        send_data(s, random_block(), 1'b1);
+        wait_results(2000);
+        wait_idle();
+      end
+    end
+    require(count_set_aside - set_aside_before >= 31, "a set-aside block on every resident slot");
+
+    // Every slot is idle again, so new sessions take a free slot, then the others in the order they were used
+    s = 140;
+    for (int e = 0; e < 4; e++) begin
+      foreach (order[e][i]) begin
+        send_to_engine(s, e, 140, 0);
+        expect_slot(s, e, order[e][i], "a free slot, else the least recently used one, idle after its set-aside block");
+        s++;
+      end
+    end
+  endtask
+
   // Run the selected case
   initial begin
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -1576,6 +2057,15 @@
       "ctr32_wrap": test_ctr32_wrap();
       "ctr32_forward_wrap": test_ctr32_forward_wrap();
       "ctr32_mode_change": test_ctr32_mode_change();
+      "chain_keeps_residency": test_chain_keeps_residency();
+      "key_then_chain": test_key_then_chain();
+      "mode_then_block": test_mode_then_block();
+      "config_then_chain": test_config_then_chain();
+      "pair_beside_idle_key": test_pair_beside_idle_key();
+      "every_slot_busy": test_every_slot_busy();
+      "use_order_per_engine": test_use_order_per_engine();
+      "reset_between_fills": test_reset_between_fills();
+      "set_aside_every_slot": test_set_aside_every_slot();
       default: begin
         $display("ERROR: unknown test %s", test_name);
         errors++;
@@ -1583,6 +2073,7 @@
     endcase
     wait_idle();
     report_events();
+    $display("pair choices: %0d cycles checked, %0d taken by a new pair session", pair_checks, pair_taken);
     for (int s = 0; s < 256; s++) begin
       if (expected[s].size() != 0) begin
         $display("ERROR: session %0d has %0d results missing", s, expected[s].size());
