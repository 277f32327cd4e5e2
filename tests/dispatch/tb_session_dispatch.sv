// Directed testbench for the session dispatch partition
module tb_session_dispatch;

  // Ingress classes and types
  localparam logic [1:0] CLASS_DATA = 2'd0;
  localparam logic [1:0] CLASS_CONTEXT = 2'd1;
  localparam logic [1:0] CLASS_CONFIG = 2'd2;
  localparam int TYPE_KEY_LO = 1;
  localparam int TYPE_KEY_HI = 2;
  localparam int TYPE_CHAIN = 3;
  localparam int TYPE_MODE = 4;
  localparam int TYPE_UCODE = 5;
  localparam int TYPE_PATTERN = 6;
  localparam int MODE_ECB = 0;
  localparam int MODE_CBC = 1;
  localparam int MODE_CFB = 2;
  localparam int MODE_OFB = 3;
  localparam int MODE_CTR = 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic [15:0]  in_sb = '0;
  logic [1:0]   in_kind = '0;
  logic         in_credit;
  logic [3:0]   req_valid;
  logic [127:0] req_data [4];
  logic [35:0]  req_ctrl [4];
  logic [3:0]   req_credit = '0;
  logic         done_valid = 1'b0;
  logic [127:0] done_data = '0;
  logic [16:0]  done_ctrl = '0;
  logic         done_credit;
  logic [15:0]  scan_out;

  always #5 clk = ~clk;

  session_dispatch dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_sb       (in_sb),
    .in_kind     (in_kind),
    .in_credit   (in_credit),
    .req0_valid  (req_valid[0]),
    .req0_data   (req_data[0]),
    .req0_ctrl   (req_ctrl[0]),
    .req0_credit (req_credit[0]),
    .req1_valid  (req_valid[1]),
    .req1_data   (req_data[1]),
    .req1_ctrl   (req_ctrl[1]),
    .req1_credit (req_credit[1]),
    .req2_valid  (req_valid[2]),
    .req2_data   (req_data[2]),
    .req2_ctrl   (req_ctrl[2]),
    .req2_credit (req_credit[2]),
    .req3_valid  (req_valid[3]),
    .req3_data   (req_data[3]),
    .req3_ctrl   (req_ctrl[3]),
    .req3_credit (req_credit[3]),
    .done_valid  (done_valid),
    .done_data   (done_data),
    .done_ctrl   (done_ctrl),
    .done_credit (done_credit),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // Test state
  string  test_name;
  int     errors = 0;
  longint cycle = 0;
  int     engine_latency = 30;
  int     latency_spread = 0;
  bit     engine_hold [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit     done_manual_hold = 1'b0;
  int     block_outstanding [256];
  int     map_cipher [256];
  int     credit_stall = 0;
  bit     hold_done = 1'b0;
  int     hold_release = 8;
  int     done_burst_seen = 0;

  // Stand-in cipher, invertible and keyed
  function automatic logic [127:0] rotate_left(input logic [127:0] x, input int n);
    /* verilator no_inline_task */
    rotate_left = (x << n) | (x >> (128 - n));
  endfunction

  function automatic logic [127:0] cipher_forward(input logic [127:0] x, input logic [255:0] key);
    /* verilator no_inline_task */
    cipher_forward = rotate_left(x ^ key[127:0], 13) ^ key[255:128];
  endfunction

  function automatic logic [127:0] cipher_inverse(input logic [127:0] y, input logic [255:0] key);
    /* verilator no_inline_task */
    logic [127:0] t;
    t = y ^ key[255:128];
    cipher_inverse = ((t >> 13) | (t << 115)) ^ key[127:0];
  endfunction

  // Sequential reference of every session's context
  class reference_model;
    logic [127:0] key_lo [256];
    logic [127:0] key_hi [256];
    logic [127:0] chain [256];
    logic [31:0]  mode_word [256];

    function logic [127:0] run_block(input int s, input logic [127:0] block);
      logic [255:0] key;
      logic [2:0]   cipher;
      int           mode;
      logic         decrypt;
      logic [127:0] out;
      logic [127:0] stream;
      key = {key_hi[s], key_lo[s]};
      cipher = mode_word[s][2:0];
      mode = int'(mode_word[s][6:4]);
      decrypt = mode_word[s][8];
      case (mode)
        MODE_CBC: begin
          if (decrypt) begin
            out = cipher_inverse(block, key) ^ chain[s];
            chain[s] = block;
          end else begin
            out = cipher_forward(block ^ chain[s], key);
            chain[s] = out;
          end
        end
        MODE_CFB: begin
          out = cipher_forward(chain[s], key) ^ block;
          chain[s] = decrypt ? block : out;
        end
        MODE_OFB: begin
          stream = cipher_forward(chain[s], key);
          out = stream ^ block;
          chain[s] = stream;
        end
        MODE_CTR: begin
          out = cipher_forward(chain[s], key) ^ block;
          if (mode_word[s][9]) begin
            chain[s][31:0] = chain[s][31:0] + 32'd1;
          end else if (cipher == 3'd5) begin
            chain[s][63:0] = chain[s][63:0] + 64'd1;
          end else begin
            chain[s] = chain[s] + 128'd1;
          end
        end
        default: begin
          out = decrypt ? cipher_inverse(block, key) : cipher_forward(block, key);
        end
      endcase
      return out;
    endfunction
  endclass

  reference_model reference = new;
  logic [128:0]   expected [256][$];
  int             pending_results = 0;

  // Ingress driver
  typedef struct {
    logic [1:0]   kind;
    logic [15:0]  sb;
    logic [127:0] data;
  } in_beat_t;

  in_beat_t send_queue[$];
  int       in_credits = 0;
  longint   data_sent_cycle [$];
  longint   session_sent [256][$];

  task automatic send_beat(input logic [1:0] kind, input int type_code, input int session, input bit last,
                           input logic [127:0] data);
    in_beat_t beat;
    beat.kind = kind;
    beat.sb = {3'd0, last, 4'(type_code), 8'(session)};
    beat.data = data;
    send_queue.push_back(beat);
  endtask

  task automatic send_data(input int s, input logic [127:0] block, input bit last);
    logic [127:0] out;
    out = reference.run_block(s, block);
    expected[s].push_back({last, out});
    pending_results++;
    send_beat(CLASS_DATA, 0, s, last, block);
  endtask

  task automatic send_context(input int s, input int type_code, input logic [127:0] value);
    case (type_code)
      TYPE_KEY_LO: reference.key_lo[s] = value;
      TYPE_KEY_HI: reference.key_hi[s] = value;
      TYPE_CHAIN: reference.chain[s] = value;
      default: reference.mode_word[s] = value[31:0];
    endcase
    send_beat(CLASS_CONTEXT, type_code, s, 1'b0, value);
  endtask

  task automatic setup_session(input int s, input int cipher, input int mode, input bit decrypt,
                               input logic [127:0] chain);
    logic [127:0] key_lo;
    logic [127:0] key_hi;
    key_lo = {$urandom, $urandom, $urandom, $urandom};
    key_hi = {$urandom, $urandom, $urandom, $urandom};
    send_context(s, TYPE_KEY_LO, key_lo);
    send_context(s, TYPE_KEY_HI, key_hi);
    send_context(s, TYPE_CHAIN, chain);
    send_context(s, TYPE_MODE, {119'd0, decrypt, 1'b0, 3'(mode), 1'b0, 3'(cipher)});
  endtask

  task automatic write_mode(input int s, input int cipher, input int mode, input bit decrypt, input bit ctr32);
    send_context(s, TYPE_MODE, {118'd0, ctr32, decrypt, 1'b0, 3'(mode), 1'b0, 3'(cipher)});
  endtask

  function automatic logic [127:0] random_block();
    /* verilator no_inline_task */
    random_block = {$urandom, $urandom, $urandom, $urandom};
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    in_valid <= 1'b0;
    if (!rst_n) begin
      in_credits = 0;
    end else begin
      if (in_credit) begin
        in_credits = in_credits + 1;
      end
      if (in_credits > 4) begin
        $display("ERROR %0d: dispatch returned more than 4 input credits", cycle);
        errors++;
      end
      if ((send_queue.size() > 0) && (in_credits > 0)) begin
        in_beat_t beat;
        beat = send_queue.pop_front();
        in_valid <= 1'b1;
        in_kind <= beat.kind;
        in_sb <= beat.sb;
        in_data <= beat.data;
        in_credits = in_credits - 1;
        if (beat.kind == CLASS_DATA) begin
          data_sent_cycle.push_back(cycle);
          session_sent[int'(beat.sb[7:0])].push_back(cycle);
        end
      end
    end
  end

  // Engine models
  typedef struct {
    logic [127:0] data;
    logic [35:0]  ctrl;
  } req_beat_t;

  typedef struct {
    logic [35:0]  ctrl;
    logic [127:0] data;
    logic [127:0] operand;
    bit           operand_seen;
    longint       finish;
    bit           started;
  } block_t;

  typedef struct {
    logic [127:0] data;
    logic [16:0]  ctrl;
  } done_beat_t;

  req_beat_t  engine_buffer [4][$];
  block_t     engine_blocks [4][$];
  done_beat_t merge_buffer [4][$];
  int         engine_initial [4];
  logic [255:0] slot_key [4][8];
  int         slot_session [4][8];
  bit         slot_ready [4][8];
  logic [127:0] key_low_hold [4];
  int         config_count [4];
  int         block_count [4];
  int         first_block_latency = -1;

  function automatic bit two_slot_cipher(input logic [2:0] cipher);
    /* verilator no_inline_task */
    two_slot_cipher = (cipher == 3'd4) || (cipher == 3'd5);
  endfunction

  // Collect request beats
  always @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (rst_n && req_valid[e]) begin
        req_beat_t beat;
        beat.data = req_data[e];
        beat.ctrl = req_ctrl[e];
        if (engine_buffer[e].size() >= 6) begin
          $display("ERROR %0d: engine %0d input buffer overflow", cycle, e);
          errors++;
        end
        engine_buffer[e].push_back(beat);
        if (beat.ctrl[2:0] == 3'd0) begin
          int new_session;
          int new_slot;
          new_session = int'(beat.ctrl[10:3]);
          new_slot = int'(beat.ctrl[13:11]);
          block_outstanding[new_session]++;

          // Check that a key load takes no slot of a session with blocks out
          if (beat.ctrl[19]) begin
            for (int v = 0; v < 256; v++) begin
              if ((v != new_session) && (map_engine[v] == e) && (block_outstanding[v] > 0)) begin
                bit overlap;
                overlap = (map_slot[v] == new_slot)
                          || (two_slot_cipher(3'(map_cipher[v])) && (map_slot[v] + 1 == new_slot))
                          || (two_slot_cipher(beat.ctrl[16:14]) && (map_slot[v] == new_slot + 1));
                if (overlap) begin
                  $display("ERROR %0d: session %0d takes engine %0d slot %0d from session %0d with %0d blocks out",
                           cycle, new_session, e, new_slot, v, block_outstanding[v]);
                  errors++;
                end
              end
            end
          end
          block_count[e]++;
          if ((first_block_latency < 0) && (data_sent_cycle.size() > 0)) begin
            first_block_latency = int'(cycle - data_sent_cycle[0]) - 1;
          end
          if (beat.ctrl[35:32] != {beat.ctrl[16:14], beat.ctrl[17]}) begin
            $display("ERROR %0d: engine %0d block entry field %h", cycle, e, beat.ctrl[35:32]);
            errors++;
          end
        end
      end
    end
  end

  // Consume request beats, return credits and run blocks
  always @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      req_credit[e] <= 1'b0;
      if (!rst_n) begin
        engine_initial[e] = 6;
        engine_buffer[e].delete();
        engine_blocks[e].delete();
        for (int k = 0; k < 8; k++) begin
          slot_session[e][k] = -1;
          slot_ready[e][k] = 1'b0;
        end
      end else if (engine_initial[e] > 0) begin
        req_credit[e] <= 1'b1;
        engine_initial[e]--;
      end else if ((engine_buffer[e].size() > 0) && !engine_hold[e]
                   && ((credit_stall == 0) || ($urandom_range(99) >= credit_stall))) begin
        req_beat_t beat;
        logic [2:0] kind;
        bit take;
        beat = engine_buffer[e][0];
        kind = beat.ctrl[2:0];
        take = 1'b1;
        if (kind == 3'd0) begin
          take = (engine_blocks[e].size() < 2);
        end
        if (take) begin
          void'(engine_buffer[e].pop_front());
          req_credit[e] <= 1'b1;
          case (kind)
            3'd0: begin
              block_t block;
              int slot;
              slot = int'(beat.ctrl[13:11]);
              block.ctrl = beat.ctrl;
              block.data = beat.data;
              block.operand_seen = !beat.ctrl[18];
              block.started = 1'b0;
              block.finish = 0;
              if (beat.ctrl[19]) begin
                slot_ready[e][slot] = 1'b0;
                if (two_slot_cipher(beat.ctrl[16:14])) begin
                  slot_ready[e][slot + 1] = 1'b0;
                end
              end else if (slot_session[e][slot] != int'(beat.ctrl[10:3])) begin
                $display("ERROR %0d: engine %0d slot %0d holds session %0d, block is of session %0d",
                         cycle, e, slot, slot_session[e][slot], beat.ctrl[10:3]);
                errors++;
              end
              engine_blocks[e].push_back(block);
            end
            3'd1: begin
              int n;
              n = engine_blocks[e].size();
              if ((n == 0) || engine_blocks[e][n - 1].operand_seen) begin
                $display("ERROR %0d: engine %0d operand beat without its block", cycle, e);
                errors++;
              end else begin
                engine_blocks[e][n - 1].operand = beat.data;
                engine_blocks[e][n - 1].operand_seen = 1'b1;
              end
            end
            3'd2: begin
              int slot;
              slot = int'(beat.ctrl[13:11]);
              if (beat.ctrl[23] == 1'b0) begin
                key_low_hold[e] = beat.data;
              end else begin
                foreach (engine_blocks[e][i]) begin
                  logic [35:0] other;
                  other = engine_blocks[e][i].ctrl;
                  if ((other[10:3] != beat.ctrl[10:3]) && ((int'(other[13:11]) == slot)
                      || (two_slot_cipher(beat.ctrl[16:14]) && (int'(other[13:11]) == slot + 1))
                      || (two_slot_cipher(other[16:14]) && (int'(other[13:11]) + 1 == slot)))) begin
                    $display("ERROR %0d: engine %0d key for slot %0d while session %0d uses it",
                             cycle, e, slot, other[10:3]);
                    errors++;
                  end
                end
                slot_key[e][slot] = {beat.data, key_low_hold[e]};
                slot_session[e][slot] = int'(beat.ctrl[10:3]);
                slot_ready[e][slot] = 1'b1;
                if (two_slot_cipher(beat.ctrl[16:14])) begin
                  slot_session[e][slot + 1] = int'(beat.ctrl[10:3]);
                  slot_ready[e][slot + 1] = 1'b1;
                end
              end
            end
            default: begin
              if (engine_blocks[e].size() != 0) begin
                $display("ERROR %0d: engine %0d configuration beat while a block is in the engine", cycle, e);
                errors++;
              end
              config_count[e]++;

              // Drop every slot's owner, since a load may change the key programs that expanded the keys
              for (int k = 0; k < 8; k++) begin
                slot_session[e][k] = -1;
              end
            end
          endcase
        end
      end

      // Start ready blocks in order and finish them after the latency
      if (rst_n) begin
        longint previous;
        previous = 0;
        foreach (engine_blocks[e][i]) begin
          if (!engine_blocks[e][i].started && engine_blocks[e][i].operand_seen
              && slot_ready[e][int'(engine_blocks[e][i].ctrl[13:11])]) begin
            engine_blocks[e][i].started = 1'b1;
            engine_blocks[e][i].finish = cycle + longint'(engine_latency)
                                         + ((latency_spread > 0) ? longint'($urandom_range(latency_spread)) : 0);
            if (engine_blocks[e][i].finish <= previous) begin
              engine_blocks[e][i].finish = previous + 1;
            end
          end
          previous = engine_blocks[e][i].finish;
        end
        if ((engine_blocks[e].size() > 0) && engine_blocks[e][0].started
            && (engine_blocks[e][0].finish <= cycle)) begin
          block_t block;
          done_beat_t result;
          logic [127:0] raw;
          logic [35:0] c;
          int slot;
          block = engine_blocks[e].pop_front();
          c = block.ctrl;
          slot = int'(c[13:11]);
          if (slot_session[e][slot] != int'(c[10:3])) begin
            $display("ERROR %0d: engine %0d ran session %0d on the key of session %0d",
                     cycle, e, c[10:3], slot_session[e][slot]);
            errors++;
          end
          raw = c[17] ? cipher_inverse(block.data, slot_key[e][slot]) : cipher_forward(block.data, slot_key[e][slot]);
          result.data = raw ^ (c[18] ? block.operand : 128'd0);
          result.ctrl = {2'(e), c[22], !c[21], c[20], 1'b1, c[13:11], c[10:3]};
          merge_buffer[e].push_back(result);
          if (c[21]) begin
            result.data = raw;
            result.ctrl = {2'(e), c[22], 1'b1, 1'b1, 1'b0, c[13:11], c[10:3]};
            merge_buffer[e].push_back(result);
          end
        end
      end
    end
  end

  // Merge the results into the done stream and check the egress ones
  int done_credits = 0;
  int merge_pointer = 0;
  int done_run = 0;
  int held_cycles = 0;

  always @(posedge clk) begin
    done_valid <= 1'b0;
    if (!rst_n) begin
      done_credits = 0;
    end else begin
      int waiting;
      if (done_credit) begin
        done_credits++;
      end
      if (done_credits > 8) begin
        $display("ERROR %0d: dispatch returned more than 8 done credits", cycle);
        errors++;
      end
      waiting = merge_buffer[0].size() + merge_buffer[1].size() + merge_buffer[2].size() + merge_buffer[3].size();
      held_cycles = hold_done ? held_cycles + 1 : 0;
      if (hold_done && (((waiting >= hold_release) && (done_credits == 8)) || (held_cycles > 400))) begin
        hold_done = 1'b0;
        done_run = 0;
        $display("%0d: releasing %0d held results", cycle, waiting);
      end
      if (!hold_done && !done_manual_hold && (done_credits > 0) && (waiting > 0)) begin
        for (int step = 0; step < 4; step++) begin
          int e;
          e = (merge_pointer + step) % 4;
          if (merge_buffer[e].size() > 0) begin
            done_beat_t result;
            result = merge_buffer[e].pop_front();
            done_valid <= 1'b1;
            done_data <= result.data;
            done_ctrl <= result.ctrl;
            done_credits--;
            done_run++;
            if (result.ctrl[13]) begin
              block_outstanding[int'(result.ctrl[7:0])]--;
            end
            if (done_run > done_burst_seen) begin
              done_burst_seen = done_run;
            end
            merge_pointer = (e + 1) % 4;
            if (result.ctrl[11]) begin
              int s;
              s = int'(result.ctrl[7:0]);
              if (expected[s].size() == 0) begin
                $display("ERROR %0d: unexpected result for session %0d", cycle, s);
                errors++;
              end else begin
                logic [128:0] want;
                want = expected[s].pop_front();
                pending_results--;
                if ((want[127:0] != result.data) || (want[128] != result.ctrl[14])) begin
                  $display("ERROR %0d: session %0d result %h last %0d, expected %h last %0d",
                           cycle, s, result.data, result.ctrl[14], want[127:0], want[128]);
                  errors++;
                end
              end
            end
            break;
          end
        end
      end else begin
        done_run = 0;
      end
    end
  end

  // Count the partition's internal events that the cases aim at
  int count_set_aside = 0;
  int count_retry = 0;
  int count_forward = 0;
  int count_bypass = 0;
  int count_queued = 0;
  int count_new = 0;
  int count_config_wait = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      count_set_aside += int'(dut.set_aside_push);
      count_retry += int'(dut.lookup_q && !dut.accept);
      count_forward += int'(dut.lookup_q && dut.forward_match);
      count_bypass += int'(dut.bypass);
      count_queued += int'(dut.queue_write);
      count_new += int'(dut.accept && !dut.hit_valid);
      count_config_wait += int'(dut.head_config && !dut.config_go && !dut.set_aside_empty);
    end
  end

  // Watch the issue queues and the input credits
  int queue_peak [4] = '{0, 0, 0, 0};
  int in_credit_pulses = 0;
  int release_session = -1;

  always @(posedge clk) begin
    if (rst_n) begin
      in_credit_pulses += int'(in_credit);
      for (int e = 0; e < 4; e++) begin
        if (int'(dut.queue_count[e]) > queue_peak[e]) begin
          queue_peak[e] = int'(dut.queue_count[e]);
        end
        if (dut.queue_count[e] > 5'd16) begin
          $display("ERROR %0d: engine %0d issue queue holds %0d beats", cycle, e, dut.queue_count[e]);
          errors++;
        end
      end
    end
  end

  // Check that no chaining value leaves the forwarding register before its write
  always @(posedge clk) begin
    if (rst_n && dut.u_forwarding.push_valid && dut.u_forwarding.older_pending && !dut.u_forwarding.write_older) begin
      $display("ERROR %0d: session %0d's chaining value left the forwarding register unwritten", cycle,
               dut.u_forwarding.older_session);
      errors++;
    end
  end

  // Release the held results a set number of cycles after a session's first lookup
  int release_delay = 0;
  int release_countdown = -1;

  always @(posedge clk) begin
    if (rst_n && (release_session >= 0) && dut.lookup_fire && (dut.lookup_session == 8'(release_session))) begin
      release_countdown = release_delay;
      release_session = -1;
    end
    if (release_countdown == 0) begin
      done_manual_hold = 1'b0;
    end
    if (release_countdown >= 0) begin
      release_countdown--;
    end
  end

  task automatic report_events();
    $display("events: set aside %0d, C4 retries %0d, forwarded %0d, bypassed %0d, queued %0d, new sessions %0d, configuration waits on set-aside %0d",
             count_set_aside, count_retry, count_forward, count_bypass, count_queued, count_new, count_config_wait);
  endtask

  task automatic require(input bit condition, input string what);
    if (!condition) begin
      $display("ERROR: the case did not exercise %s", what);
      errors++;
    end
  endtask

  // Wait tasks
  task automatic run_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_results(input int limit);
    int spent;
    spent = 0;
    while (((pending_results > 0) || (send_queue.size() > 0)) && (spent < limit)) begin
      @(posedge clk);
      spent++;
    end
    if (pending_results > 0) begin
      $display("ERROR %0d: %0d results missing after %0d cycles", cycle, pending_results, limit);
      errors++;
    end
  endtask

  task automatic wait_idle();
    run_cycles(engine_latency + 60);
  endtask

  task automatic wait_sent();
    while (send_queue.size() > 0) begin
      @(posedge clk);
    end
  endtask

  // Map of sessions to their engine and slot, from key_follows blocks
  int map_engine [256];
  int map_slot [256];
  int key_loads [256];
  int key_beats [256];
  longint session_request [256][$];
  bit     session_key_follows [256][$];

  always @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (rst_n && req_valid[e] && (req_ctrl[e][2:0] == 3'd0)) begin
        session_request[int'(req_ctrl[e][10:3])].push_back(cycle);
        session_key_follows[int'(req_ctrl[e][10:3])].push_back(req_ctrl[e][19]);
      end
      if (rst_n && req_valid[e] && (req_ctrl[e][2:0] == 3'd2)) begin
        key_beats[int'(req_ctrl[e][10:3])]++;
      end
    end
  end

  // Check that both slots of every pair choice qualify
  // The choice registered for C4 comes from the slot table of the cycle
  // before, so the table is sampled at each falling edge and the choice is
  // judged at the next one.
  bit [31:0] qualify_before = '0;
  int        pair_checks = 0;
  int        pair_taken = 0;

  always @(negedge clk) begin
    if (rst_n && dut.reset_n && dut.u_residency.pair_valid_q) begin
      int first;
      first = 8 * int'(dut.u_residency.pair_engine_q) + int'(dut.u_residency.pair_slot_q);
      pair_checks++;
      pair_taken += int'(dut.accept && !dut.hit_valid && dut.two_slot);
      if (!qualify_before[first] || !qualify_before[first + 1]) begin
        $display("ERROR %0d: pair choice engine %0d slot %0d, but slots %0d and %0d qualify %0b%0b", cycle,
                 dut.u_residency.pair_engine_q, dut.u_residency.pair_slot_q, first % 8, first % 8 + 1,
                 qualify_before[first], qualify_before[first + 1]);
        errors++;
      end
    end
    for (int i = 0; i < 32; i++) begin
      qualify_before[i] = !dut.u_residency.slot_valid[i] || !dut.u_residency.busy[i];
    end
  end

  always @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (rst_n && req_valid[e] && (req_ctrl[e][2:0] == 3'd0) && req_ctrl[e][19]) begin
        map_engine[int'(req_ctrl[e][10:3])] = e;
        map_slot[int'(req_ctrl[e][10:3])] = int'(req_ctrl[e][13:11]);
        map_cipher[int'(req_ctrl[e][10:3])] = int'(req_ctrl[e][16:14]);
        key_loads[int'(req_ctrl[e][10:3])]++;
      end
    end
  end

  // Directed cases
  task automatic test_forwarding();
    logic [127:0] counter;
    counter = {64'h0123456789abcdef, 64'hffffffff_fffffffe};
    setup_session(1, 0, MODE_CTR, 1'b0, counter);
    setup_session(2, 2, MODE_CBC, 1'b1, random_block());
    setup_session(3, 3, MODE_CFB, 1'b1, random_block());
    setup_session(4, 5, MODE_CTR, 1'b1, {64'h5555, 64'hffffffff_ffffffff});
    wait_sent();
    run_cycles(20);
    for (int s = 1; s <= 4; s++) begin
      for (int b = 0; b < 8; b++) begin
        send_data(s, random_block(), b == 7);
      end
      wait_results(2000);
    end
    for (int b = 0; b < 24; b++) begin
      send_data(1 + (b % 3), random_block(), 1'b0);
    end
    wait_results(4000);
    require(count_forward > 0, "the forwarding register");
  endtask

  task automatic test_latency();
    setup_session(9, 0, MODE_ECB, 1'b0, 128'd0);
    wait_sent();
    run_cycles(20);
    data_sent_cycle.delete();
    first_block_latency = -1;
    send_data(9, random_block(), 1'b1);
    wait_results(500);
    $display("uncontended block: %0d cycles from its in_ beat to its req_ beat", first_block_latency);
    if (first_block_latency != 4) begin
      $display("ERROR: uncontended latency %0d, expected 4 cycles (C1 to C5)", first_block_latency);
      errors++;
    end
  endtask

  task automatic test_chained_full_queue();
    engine_latency = 80;
    setup_session(20, 0, MODE_ECB, 1'b0, 128'd0);
    setup_session(21, 0, MODE_CBC, 1'b0, random_block());
    setup_session(22, 1, MODE_CFB, 1'b0, random_block());
    setup_session(23, 2, MODE_OFB, 1'b1, random_block());
    wait_sent();
    run_cycles(20);
    send_data(20, random_block(), 1'b0);
    send_data(21, random_block(), 1'b0);
    send_data(22, random_block(), 1'b0);
    send_data(23, random_block(), 1'b0);
    wait_results(2000);
    for (int b = 0; b < 40; b++) begin
      send_data(20, random_block(), 1'b0);
    end
    for (int b = 0; b < 6; b++) begin
      send_data(21, random_block(), b == 5);
      send_data(22, random_block(), b == 5);
      send_data(23, random_block(), b == 5);
    end
    wait_results(20000);
    require(count_set_aside > 0, "the set-aside queue");
    require(count_retry > 0, "a block waiting at C4 for queue room");
    engine_latency = 30;
  endtask

  task automatic test_new_session_burst();
    for (int s = 30; s < 70; s++) begin
      setup_session(s, s % 4, (s % 5 == 0) ? MODE_ECB : (s % 5), s[0], random_block());
    end
    wait_sent();
    run_cycles(20);
    for (int s = 30; s < 70; s++) begin
      for (int b = 0; b < 3; b++) begin
        send_data(s, random_block(), b == 2);
      end
    end
    wait_results(20000);
  endtask

  task automatic test_two_slot_key();
    int busy_session [4][4];
    int chosen_engine;
    int chosen_slot;
    int victim;
    for (int s = 100; s < 132; s++) begin
      setup_session(s, 0, MODE_ECB, 1'b0, 128'd0);
    end
    setup_session(140, 5, MODE_CTR, 1'b0, random_block());
    wait_sent();
    run_cycles(20);
    for (int s = 100; s < 132; s++) begin
      map_engine[s] = -1;
      send_data(s, random_block(), 1'b1);
    end
    wait_results(5000);
    wait_idle();

    // Keep one slot of every pair busy except pair 2 of engine 3
    for (int e = 0; e < 4; e++) begin
      for (int p = 0; p < 4; p++) begin
        busy_session[e][p] = -1;
      end
    end
    for (int s = 100; s < 132; s++) begin
      if ((map_engine[s] >= 0) && (map_slot[s] % 2 == (s % 2)) && !((map_engine[s] == 3) && (map_slot[s] / 2 == 2))) begin
        busy_session[map_engine[s]][map_slot[s] / 2] = s;
      end
    end
    for (int s = 100; s < 132; s++) begin
      if ((map_engine[s] >= 0) && !((map_engine[s] == 3) && (map_slot[s] / 2 == 2))
          && (busy_session[map_engine[s]][map_slot[s] / 2] < 0)) begin
        busy_session[map_engine[s]][map_slot[s] / 2] = s;
      end
    end
    engine_latency = 400;
    for (int e = 0; e < 4; e++) begin
      for (int p = 0; p < 4; p++) begin
        if (busy_session[e][p] >= 0) begin
          send_data(busy_session[e][p], random_block(), 1'b0);
        end
      end
    end
    wait_sent();
    run_cycles(40);
    send_data(140, random_block(), 1'b0);
    wait_sent();
    run_cycles(40);
    chosen_engine = map_engine[140];
    chosen_slot = map_slot[140];
    $display("triple-DES session took engine %0d slot %0d", chosen_engine, chosen_slot);
    if ((chosen_engine != 3) || (chosen_slot != 4)) begin
      $display("ERROR: triple-DES key not on the only idle pair (engine 3, slots 4 and 5)");
      errors++;
    end

    // A session evicted from the odd slot must load its key again
    victim = -1;
    for (int s = 100; s < 132; s++) begin
      if ((map_engine[s] == 3) && (map_slot[s] == 5)) begin
        victim = s;
      end
    end
    if (victim >= 0) begin
      map_engine[victim] = -1;
      send_data(victim, random_block(), 1'b1);
      wait_sent();
      run_cycles(40);
      if (map_engine[victim] < 0) begin
        $display("ERROR: session %0d evicted with the pair sent no key", victim);
        errors++;
      end else begin
        $display("evicted session %0d reloaded its key on engine %0d slot %0d", victim,
                 map_engine[victim], map_slot[victim]);
      end
    end
    wait_results(20000);
    engine_latency = 30;
  endtask

  task automatic test_context_write();
    setup_session(150, 1, MODE_CTR, 1'b0, 128'h10);
    wait_sent();
    run_cycles(20);
    for (int b = 0; b < 4; b++) begin
      send_data(150, random_block(), 1'b0);
    end
    send_context(150, TYPE_CHAIN, 128'h1000);
    for (int b = 0; b < 4; b++) begin
      send_data(150, random_block(), 1'b0);
    end
    send_context(150, TYPE_KEY_LO, random_block());
    send_context(150, TYPE_MODE, {119'd0, 1'b0, 1'b0, 3'(MODE_CBC), 1'b0, 3'd1});
    for (int b = 0; b < 4; b++) begin
      send_data(150, random_block(), b == 3);
    end
    wait_results(5000);
    $display("session 150 loaded its key %0d times", key_loads[150]);
    if (key_loads[150] != 2) begin
      $display("ERROR: expected a key load for the first block and after the key and mode writes, none after the CHAIN write");
      errors++;
    end
  endtask

  task automatic test_config_set_aside();
    int config_before [4];
    setup_session(160, 0, MODE_CBC, 1'b0, random_block());
    setup_session(161, 2, MODE_CTR, 1'b0, random_block());
    wait_sent();
    run_cycles(20);
    for (int e = 0; e < 4; e++) begin
      config_before[e] = config_count[e];
    end
    engine_latency = 60;
    send_data(160, random_block(), 1'b0);
    send_data(160, random_block(), 1'b0);
    send_data(160, random_block(), 1'b1);
    send_beat(CLASS_CONFIG, TYPE_UCODE, 33, 1'b0, random_block());
    send_beat(CLASS_CONFIG, TYPE_PATTERN, 'h45, 1'b0, random_block());
    send_beat(CLASS_CONFIG, TYPE_PATTERN, 'h45, 1'b1, random_block());
    send_data(161, random_block(), 1'b0);
    send_data(160, random_block(), 1'b0);
    wait_results(5000);
    require(count_config_wait > 0, "a configuration beat waiting on a set-aside block");
    for (int e = 0; e < 4; e++) begin
      if (config_count[e] - config_before[e] != 3) begin
        $display("ERROR: engine %0d received %0d configuration beats, expected 3", e, config_count[e] - config_before[e]);
        errors++;
      end
    end
    engine_latency = 30;
  endtask

  task automatic test_config_reloads_keys();
    int sessions [3] = '{170, 171, 172};
    int loads_before [3];
    setup_session(170, 0, MODE_ECB, 1'b0, random_block());
    setup_session(171, 2, MODE_CTR, 1'b0, random_block());
    setup_session(172, 5, MODE_CBC, 1'b1, random_block() & 128'hffff_ffff_ffff_ffff);
    for (int i = 0; i < 3; i++) begin
      send_data(sessions[i], random_block(), 1'b0);
    end
    wait_results(5000);

    // Load microcode and a pattern with every session still resident
    for (int i = 0; i < 3; i++) begin
      loads_before[i] = key_loads[sessions[i]];
    end
    send_beat(CLASS_CONFIG, TYPE_UCODE, 40, 1'b0, random_block());
    send_beat(CLASS_CONFIG, TYPE_PATTERN, 'h81, 1'b0, random_block());
    send_beat(CLASS_CONFIG, TYPE_PATTERN, 'h81, 1'b1, random_block());
    for (int i = 0; i < 3; i++) begin
      send_data(sessions[i], random_block(), 1'b1);
    end
    wait_results(5000);

    // Check that each session loaded its key again after the load
    for (int i = 0; i < 3; i++) begin
      $display("session %0d loaded its key %0d times", sessions[i], key_loads[sessions[i]]);
      if (key_loads[sessions[i]] != loads_before[i] + 1) begin
        $display("ERROR: session %0d kept its key across the configuration load", sessions[i]);
        errors++;
      end
    end
  endtask

  task automatic test_done_burst();
    for (int s = 170; s < 186; s++) begin
      setup_session(s, s % 4, (s % 3 == 0) ? MODE_OFB : ((s % 3 == 1) ? MODE_CBC : MODE_CFB), 1'b0, random_block());
    end
    wait_sent();
    run_cycles(20);
    hold_release = 20;
    hold_done = 1'b1;
    done_burst_seen = 0;
    for (int b = 0; b < 3; b++) begin
      for (int s = 170; s < 186; s++) begin
        send_data(s, random_block(), b == 2);
      end
    end
    wait_results(5000);
    $display("longest run of done beats on consecutive cycles: %0d", done_burst_seen);
    if (done_burst_seen < 8) begin
      $display("ERROR: eight done beats were not taken in eight cycles");
      errors++;
    end
    run_cycles(40);
    if (done_credits != 8) begin
      $display("ERROR: %0d done credits held after the burst, expected 8", done_credits);
      errors++;
    end
  endtask

  task automatic test_random_mix();
    int seed;
    int sessions;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    sessions = 48;
    latency_spread = 60;
    engine_latency = 10;
    credit_stall = 30;
    for (int s = 0; s < sessions; s++) begin
      setup_session(s, $urandom_range(5), $urandom_range(4), $urandom_range(1), random_block());
    end
    for (int step = 0; step < 1500; step++) begin
      int pick;
      int s;
      pick = $urandom_range(999);
      s = (pick % 4 == 0) ? $urandom_range(3) : $urandom_range(sessions - 1);
      if (pick < 6) begin
        send_beat(CLASS_CONFIG, TYPE_UCODE, $urandom_range(255), 1'b0, random_block());
      end else if (pick < 20) begin
        send_context(s, TYPE_CHAIN, random_block());
      end else if (pick < 26) begin
        send_context(s, TYPE_KEY_LO, random_block());
      end else if (pick < 32) begin
        send_context(s, TYPE_MODE, {119'd0, 1'($urandom_range(1)), 1'b0, 3'($urandom_range(4)), 1'b0, 3'($urandom_range(5))});
      end else begin
        int burst;
        burst = 1 + $urandom_range(3);
        for (int b = 0; b < burst; b++) begin
          send_data(s, random_block(), b == burst - 1);
        end
      end
      if ($urandom_range(99) < 3) begin
        hold_release = 8 + $urandom_range(12);
        hold_done = 1'b1;
      end
      while (send_queue.size() > 12) begin
        @(posedge clk);
      end
    end
    wait_results(200000);
    $display("random mix, seed %0d: %0d configuration beats per engine", seed, config_count[0]);
    require(count_set_aside > 0, "the set-aside queue");
    require(count_forward > 0, "the forwarding register");
    latency_spread = 0;
    credit_stall = 0;
  endtask

  // Cases from the ordering model's counterexamples

  // Fill every slot with an idle session and note where each went
  task automatic fill_slots(input int first);
    for (int s = first; s < first + 32; s++) begin
      setup_session(s, 0, MODE_ECB, 1'b0, 128'd0);
    end
    wait_sent();
    run_cycles(20);
    for (int s = first; s < first + 32; s++) begin
      map_engine[s] = -1;
      send_data(s, random_block(), 1'b1);
    end
    wait_results(5000);
    wait_idle();
  endtask

  function automatic int session_at(input int first, input int e, input int slot);
    session_at = -1;
    for (int s = first; s < first + 32; s++) begin
      if ((map_engine[s] == e) && (map_slot[s] == slot)) begin
        session_at = s;
      end
    end
  endfunction

  task automatic test_slot_wait_with_set_aside();
    int chained_session [4];
    int spent;
    bit drained;
    fill_slots(100);
    setup_session(140, 5, MODE_ECB, 1'b0, 128'd0);

    // Hold engines 1 to 3 with one busy slot in every pair
    for (int e = 1; e < 4; e++) begin
      engine_hold[e] = 1'b1;
      for (int p = 0; p < 4; p++) begin
        if (session_at(100, e, 2 * p) >= 0) begin
          send_data(session_at(100, e, 2 * p), random_block(), 1'b0);
        end
      end
    end

    // Make the sessions of engine 0's even slots chained
    for (int k = 0; k < 4; k++) begin
      chained_session[k] = session_at(100, 0, 2 * k);
      if (chained_session[k] < 0) begin
        $display("ERROR: engine 0 slot %0d holds no session after the fill", 2 * k);
        errors++;
        return;
      end
      send_context(chained_session[k], TYPE_MODE, {119'd0, 1'b0, 1'b0, 3'(MODE_CBC), 1'b0, 3'd0});
    end
    wait_sent();
    run_cycles(40);

    // Send two blocks of each, then the triple-DES block, with results held
    done_manual_hold = 1'b1;
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < 4; k++) begin
        send_data(chained_session[k], random_block(), b == 1);
      end
    end
    map_engine[140] = -1;
    send_data(140, random_block(), 1'b1);
    wait_sent();
    run_cycles(200);
    if (map_engine[140] >= 0) begin
      $display("ERROR: the triple-DES block found a pair while every pair was busy");
      errors++;
    end

    // Release the results and check that set-aside blocks pass the waiting one
    done_manual_hold = 1'b0;
    spent = 0;
    drained = 1'b0;
    while (!drained && (spent < 3000)) begin
      @(posedge clk);
      spent++;
      drained = 1'b1;
      for (int k = 0; k < 4; k++) begin
        drained = drained && (expected[chained_session[k]].size() == 0);
      end
    end
    if (!drained) begin
      $display("ERROR: set-aside blocks did not pass the block waiting for a slot");
      errors++;
    end
    run_cycles(100);
    $display("triple-DES session waited, then took engine %0d slot %0d", map_engine[140], map_slot[140]);
    if (map_engine[140] != 0) begin
      $display("ERROR: the triple-DES block did not take the pair freed on engine 0");
      errors++;
    end
    for (int e = 1; e < 4; e++) begin
      engine_hold[e] = 1'b0;
    end
    wait_results(5000);
  endtask

  task automatic test_reentry_with_two_set_aside();
    setup_session(60, 1, MODE_CBC, 1'b0, random_block());
    wait_sent();
    run_cycles(20);
    send_data(60, random_block(), 1'b0);
    wait_results(500);
    done_manual_hold = 1'b1;
    for (int b = 0; b < 3; b++) begin
      send_data(60, random_block(), b == 2);
    end
    wait_sent();
    run_cycles(200);
    done_manual_hold = 1'b0;
    wait_results(2000);
    require(count_set_aside >= 2, "two set-aside blocks of one session");
  endtask

  task automatic test_chain_write_between_blocks();
    setup_session(61, 0, MODE_CBC, 1'b0, random_block());
    wait_sent();
    run_cycles(20);
    send_data(61, random_block(), 1'b0);
    wait_results(500);
    send_context(61, TYPE_CHAIN, random_block());
    send_data(61, random_block(), 1'b1);
    wait_results(500);
    send_context(61, TYPE_MODE, {119'd0, 1'b0, 1'b0, 3'(MODE_CTR), 1'b0, 3'd0});
    send_context(61, TYPE_CHAIN, 128'h77);
    send_data(61, random_block(), 1'b0);
    wait_results(500);
    send_context(61, TYPE_CHAIN, 128'h5000);
    send_data(61, random_block(), 1'b1);
    wait_results(500);
    require(count_forward > 0, "a forwarding entry for the session");
  endtask

  task automatic test_pair_odd_slot_busy();
    int spent;
    setup_session(62, 5, MODE_CTR, 1'b0, random_block());
    for (int s = 200; s < 231; s++) begin
      setup_session(s, 0, MODE_ECB, 1'b0, 128'd0);
    end
    wait_sent();
    run_cycles(20);

    // Let the triple-DES session take a pair, then fill every other slot
    done_manual_hold = 1'b1;
    map_engine[62] = -1;
    send_data(62, random_block(), 1'b0);
    send_data(62, random_block(), 1'b0);
    wait_sent();
    run_cycles(40);
    $display("triple-DES session took engine %0d slot %0d", map_engine[62], map_slot[62]);
    for (int s = 200; s < 230; s++) begin
      send_data(s, random_block(), 1'b1);
    end
    wait_sent();
    run_cycles(200);

    // A new session must wait while the pair's even slot counts blocks
    map_engine[230] = -1;
    send_data(230, random_block(), 1'b1);
    wait_sent();
    run_cycles(300);
    if (map_engine[230] >= 0) begin
      $display("ERROR: session 230 took engine %0d slot %0d while every slot was busy", map_engine[230], map_slot[230]);
      errors++;
    end
    done_manual_hold = 1'b0;
    wait_results(5000);
    $display("session 230 took engine %0d slot %0d after the release", map_engine[230], map_slot[230]);
  endtask

  task automatic test_issue_queue_full();
    int credits_before;
    setup_session(70, 0, MODE_CTR, 1'b0, {64'h0badc0de, 64'hffffffff_fffffff8});
    wait_sent();
    run_cycles(20);
    map_engine[70] = -1;
    send_data(70, random_block(), 1'b0);
    wait_results(500);
    if (map_engine[70] != 0) begin
      $display("ERROR: session 70 is resident on engine %0d, expected engine 0", map_engine[70]);
      errors++;
    end

    // Withhold engine 0's credits and send twelve blocks back to back
    engine_hold[0] = 1'b1;
    for (int b = 0; b < 12; b++) begin
      send_data(70, random_block(), b == 11);
    end
    wait_sent();
    run_cycles(200);
    credits_before = in_credit_pulses;
    run_cycles(100);
    $display("engine 0 issue queue peak %0d beats, %0d input credits while it was full",
             queue_peak[0], in_credit_pulses - credits_before);
    if (queue_peak[0] != 16) begin
      $display("ERROR: the issue queue peaked at %0d beats, expected 16", queue_peak[0]);
      errors++;
    end
    if (in_credit_pulses != credits_before) begin
      $display("ERROR: dispatch returned input credits while the issue queue was full");
      errors++;
    end
    if (!(dut.head_valid && (dut.head_session == 8'd70))) begin
      $display("ERROR: the twelfth block is not held at the input stage");
      errors++;
    end
    require(count_retry > 0, "C4 holding a block for queue room");

    // Return the credits and collect every result in order
    engine_hold[0] = 1'b0;
    wait_results(3000);
  endtask

  task automatic test_ctr_forward_under_done_traffic();
    int waiting;
    int shortest_burst;
    for (int s = 80; s < 88; s++) begin
      setup_session(s, 0, MODE_CBC, 1'b0, random_block());
    end
    for (int s = 90; s < 96; s++) begin
      setup_session(s, 0, MODE_CTR, 1'b0, {64'(s), 64'hffffffff_fffffffe});
    end
    wait_sent();
    run_cycles(20);

    // Run each CTR session new, then resident, with the results released 0 to 5 cycles after its first lookup
    shortest_burst = 8;
    for (int round = 0; round < 12; round++) begin

      // Hold one chain result of each of eight other sessions
      done_manual_hold = 1'b1;
      for (int s = 80; s < 88; s++) begin
        send_data(s, random_block(), 1'b1);
      end
      wait_sent();
      run_cycles(engine_latency + 100);
      waiting = merge_buffer[0].size() + merge_buffer[1].size() + merge_buffer[2].size() + merge_buffer[3].size();
      if (waiting != 8) begin
        $display("ERROR: %0d chain results held, expected 8", waiting);
        errors++;
      end

      // Send three CTR blocks and return the eight results in eight cycles
      done_burst_seen = 0;
      release_delay = round % 6;
      release_session = 90 + (round % 6);
      for (int b = 0; b < 3; b++) begin
        send_data(90 + (round % 6), random_block(), b == 2);
      end
      wait_results(3000);
      if (done_burst_seen < shortest_burst) begin
        shortest_burst = done_burst_seen;
      end
    end
    $display("shortest run of the eight held results on consecutive cycles: %0d", shortest_burst);
    if (shortest_burst < 8) begin
      $display("ERROR: the eight chain results did not arrive in eight consecutive cycles");
      errors++;
    end

    // Check that every chaining value reached the context store
    wait_idle();
    for (int s = 80; s < 96; s++) begin
      if (((s < 88) || (s >= 90)) && (dut.u_ctx_chain.u_macro.words[s] != reference.chain[s])) begin
        $display("ERROR: u_ctx_chain holds %h for session %0d, expected %h", dut.u_ctx_chain.u_macro.words[s], s,
                 reference.chain[s]);
        errors++;
      end
    end
  endtask

  task automatic test_set_aside_holds_pairs();
    int chained_session [8];
    int used_pair [2][4];
    int load_session [2];
    fill_slots(100);
    setup_session(141, 5, MODE_ECB, 1'b0, 128'd0);

    // Make the sessions of the even slots of engines 0 and 1 chained
    for (int e = 0; e < 2; e++) begin
      for (int p = 0; p < 4; p++) begin
        chained_session[4 * e + p] = session_at(100, e, 2 * p);
        used_pair[e][p] = 0;
        if (chained_session[4 * e + p] < 0) begin
          $display("ERROR: engine %0d slot %0d holds no session after the fill", e, 2 * p);
          errors++;
          return;
        end
        send_context(chained_session[4 * e + p], TYPE_MODE, {119'd0, 1'b0, 1'b0, 3'(MODE_CBC), 1'b0, 3'd0});
      end
    end

    // Load engines 2 and 3 so that the chained sessions return to engines 0 and 1
    for (int e = 2; e < 4; e++) begin
      engine_hold[e] = 1'b1;
      load_session[e - 2] = session_at(100, e, 1);
      for (int b = 0; b < 12; b++) begin
        send_data(load_session[e - 2], random_block(), b == 11);
      end
    end
    wait_sent();
    run_cycles(40);

    // Put one block of each chained session in flight, with its result held
    done_manual_hold = 1'b1;
    for (int k = 0; k < 8; k++) begin
      map_engine[chained_session[k]] = -1;
      send_data(chained_session[k], random_block(), 1'b0);
    end
    wait_sent();
    run_cycles(40);
    for (int k = 0; k < 8; k++) begin
      int e;
      int p;
      e = map_engine[chained_session[k]];
      p = map_slot[chained_session[k]] / 2;
      if ((e < 0) || (e > 1) || (used_pair[e][p] != 0)) begin
        $display("ERROR: chained session %0d is on engine %0d slot %0d, not alone in a pair of engine 0 or 1",
                 chained_session[k], e, map_slot[chained_session[k]]);
        errors++;
      end else begin
        used_pair[e][p] = 1;
      end
    end
    engine_hold[2] = 1'b0;
    engine_hold[3] = 1'b0;

    // Set a second block of each aside, then send the triple-DES block
    for (int k = 0; k < 8; k++) begin
      send_data(chained_session[k], random_block(), 1'b1);
    end
    map_engine[141] = -1;
    send_data(141, random_block(), 1'b1);
    wait_sent();
    run_cycles(200);
    require(dut.set_aside_full, "a full set-aside queue");
    done_manual_hold = 1'b0;
    wait_results(5000);
    $display("triple-DES session took engine %0d slot %0d", map_engine[141], map_slot[141]);
    if ((map_engine[141] != 2) && (map_engine[141] != 3)) begin
      $display("ERROR: the triple-DES block did not take a pair on engine 2 or 3");
      errors++;
    end
  endtask

  // Cases of the 32-bit counter (release 1.1)

  // Give a counter block with bits [31:0] a few steps below their wrap
  function automatic logic [127:0] counter_below_wrap(input int steps, input bit ones);
    /* verilator no_inline_task */
    logic [127:0] counter;
    counter = random_block();
    if (ones) begin
      counter[63:32] = 32'hffffffff;
    end
    counter[31:0] = 32'(-steps);
    counter_below_wrap = counter;
  endfunction

  // Check that every listed session's counter reached the context store
  task automatic check_counters(input int first, input int last);
    wait_idle();
    for (int s = first; s <= last; s++) begin
      if (dut.u_ctx_chain.u_macro.words[s] != reference.chain[s]) begin
        $display("ERROR: u_ctx_chain holds %h for session %0d, expected %h", dut.u_ctx_chain.u_macro.words[s], s,
                 reference.chain[s]);
        errors++;
      end
    end
  endtask

  task automatic test_ctr32_wrap();
    int forward_before;

    // Open AES-128 and triple-DES sessions with and without ctr32
    // Bits [63:32] are all ones in half of them, so a carry into bit 32 runs on.
    for (int k = 0; k < 8; k++) begin
      setup_session(190 + k, (k < 4) ? 0 : 5, MODE_CTR, k[1], counter_below_wrap(2, k[1]));
      write_mode(190 + k, (k < 4) ? 0 : 5, MODE_CTR, k[1], k[0]);
    end
    wait_sent();
    run_cycles(20);

    // Step every counter through the wrap one block at a time
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 8; k++) begin
        send_data(190 + k, random_block(), round == 3);
        wait_results(500);
      end
    end
    check_counters(190, 197);

    // Send runs of one session back to back across the wrap
    forward_before = count_forward;
    for (int k = 0; k < 8; k++) begin
      send_context(190 + k, TYPE_CHAIN, counter_below_wrap(3, k[1]));
      for (int b = 0; b < 6; b++) begin
        send_data(190 + k, random_block(), b == 5);
      end
    end
    wait_results(5000);
    require(count_forward - forward_before >= 32, "back-to-back blocks through the forwarding register");
    check_counters(190, 197);
  endtask

  task automatic test_ctr32_forward_wrap();
    int waiting;
    int s;
    int shortest_burst;
    int forward_before;

    // Open eight CBC sessions and six CTR sessions, four of them with ctr32
    for (int c = 80; c < 88; c++) begin
      setup_session(c, 0, MODE_CBC, 1'b0, random_block());
    end
    for (int k = 0; k < 6; k++) begin
      setup_session(90 + k, (k < 3) ? 0 : 5, MODE_CTR, 1'b0, random_block());
      write_mode(90 + k, (k < 3) ? 0 : 5, MODE_CTR, 1'b0, k != 2 && k != 5);
    end
    wait_sent();
    run_cycles(20);

    // Cross the wrap in three blocks while eight held chain results are returned
    // The done writes take the context port, so the counters wait in the
    // forwarding register as the next lookups read them.
    shortest_burst = 8;
    forward_before = count_forward;
    for (int round = 0; round < 12; round++) begin
      done_manual_hold = 1'b1;
      for (int c = 80; c < 88; c++) begin
        send_data(c, random_block(), 1'b1);
      end
      wait_sent();
      run_cycles(engine_latency + 100);
      waiting = merge_buffer[0].size() + merge_buffer[1].size() + merge_buffer[2].size() + merge_buffer[3].size();
      if (waiting != 8) begin
        $display("ERROR: %0d chain results held, expected 8", waiting);
        errors++;
      end
      s = 90 + (round % 6);
      send_context(s, TYPE_CHAIN, counter_below_wrap(2, round >= 6));
      done_burst_seen = 0;
      release_delay = round % 6;
      release_session = s;
      for (int b = 0; b < 3; b++) begin
        send_data(s, random_block(), b == 2);
      end
      wait_results(3000);
      if (done_burst_seen < shortest_burst) begin
        shortest_burst = done_burst_seen;
      end
    end
    $display("shortest run of the eight held results on consecutive cycles: %0d, %0d lookups forwarded",
             shortest_burst, count_forward - forward_before);
    if (shortest_burst < 8) begin
      $display("ERROR: the eight chain results did not arrive in eight consecutive cycles");
      errors++;
    end
    require(count_forward - forward_before >= 24, "two forwarded counters in each round");

    // Alternate sessions with and without ctr32 at distances one and two
    for (int pattern = 0; pattern < 3; pattern++) begin
      send_context(90, TYPE_CHAIN, counter_below_wrap(2, 1'b1));
      send_context(92, TYPE_CHAIN, counter_below_wrap(2, 1'b1));
      send_context(93, TYPE_CHAIN, counter_below_wrap(2, 1'b1));
      for (int b = 0; b < 6; b++) begin
        case (pattern)
          0: send_data((b % 2 == 0) ? 90 : 92, random_block(), 1'b0);
          1: send_data((b % 3 == 0) ? 90 : ((b % 3 == 1) ? 92 : 93), random_block(), 1'b0);
          default: send_data((b < 2 || b == 4) ? 93 : 92, random_block(), 1'b0);
        endcase
      end
    end
    wait_results(5000);
    check_counters(90, 95);
  endtask

  task automatic test_ctr32_mode_change();
    int carry;
    int wrap;

    // Open an AES-128 and a triple-DES pair, the second of each with ctr32
    for (int k = 0; k < 2; k++) begin
      carry = 200 + 2 * k;
      wrap = 201 + 2 * k;
      setup_session(carry, (k == 0) ? 0 : 5, MODE_CTR, 1'b0, counter_below_wrap(3, 1'b0));
      setup_session(wrap, (k == 0) ? 0 : 5, MODE_CTR, 1'b0, counter_below_wrap(3, 1'b1));
      write_mode(wrap, (k == 0) ? 0 : 5, MODE_CTR, 1'b0, 1'b1);
    end
    wait_sent();
    run_cycles(20);

    // Set ctr32 after a carry into bit 32, and clear it after a wrap
    // The third block of each steps across the wrap, and the MODE write
    // follows it with no wait, so it waits for the session's blocks itself.
    for (int k = 0; k < 2; k++) begin
      carry = 200 + 2 * k;
      wrap = 201 + 2 * k;
      for (int b = 0; b < 3; b++) begin
        send_data(carry, random_block(), 1'b0);
      end
      write_mode(carry, (k == 0) ? 0 : 5, MODE_CTR, 1'b0, 1'b1);
      for (int b = 0; b < 3; b++) begin
        send_data(carry, random_block(), 1'b0);
      end
      for (int b = 0; b < 3; b++) begin
        send_data(wrap, random_block(), 1'b0);
      end
      write_mode(wrap, (k == 0) ? 0 : 5, MODE_CTR, 1'b0, 1'b0);
      for (int b = 0; b < 3; b++) begin
        send_data(wrap, random_block(), 1'b0);
      end
    end
    wait_results(5000);
    check_counters(200, 203);

    // Step at the wrap by one bit and read the counter under the other
    for (int k = 0; k < 2; k++) begin
      carry = 200 + 2 * k;
      for (int flip = 0; flip < 4; flip++) begin
        send_context(carry, TYPE_CHAIN, counter_below_wrap(1, flip[1]));
        write_mode(carry, (k == 0) ? 0 : 5, MODE_CTR, flip[1], flip[0]);
        send_data(carry, random_block(), 1'b0);
        write_mode(carry, (k == 0) ? 0 : 5, MODE_CTR, flip[1], !flip[0]);
        send_data(carry, random_block(), flip == 3);
      end
    end
    wait_results(5000);
    check_counters(200, 203);

    // Set ctr32 in the other modes, where it is ignored
    for (int mode = MODE_ECB; mode < MODE_CTR; mode++) begin
      for (int d = 0; d < 2; d++) begin
        setup_session(210 + 2 * mode + d, 0, mode, d[0], {128{1'b1}});
        write_mode(210 + 2 * mode + d, 0, mode, d[0], 1'b1);
        for (int b = 0; b < 3; b++) begin
          send_data(210 + 2 * mode + d, random_block(), b == 2);
        end
      end
    end
    wait_results(5000);
    check_counters(210, 217);
  endtask

  // Cases of the residency rule (release 1.5)

  // Check the request cycles of a session's last blocks
  // An uncontended block reaches its request port four cycles after its in_
  // beat (C1 to C5). Lookups start at most every other cycle, and the next
  // one waits until the issue register holds at most two beats, so a block of
  // n beats holds the next block's request until n cycles after its own.
  task automatic check_requests(input int s, input int count, input bit key_first, input bit has_operand,
                                input int key_beats_before);
    int     first;
    int     beats;
    longint want;
    first = session_sent[s].size() - count;
    if ((first < 0) || (session_request[s].size() != session_sent[s].size())) begin
      $display("ERROR: session %0d sent %0d blocks and %0d reached an engine", s, session_sent[s].size(),
               session_request[s].size());
      errors++;
      return;
    end
    want = 0;
    beats = 0;
    for (int i = first; i < first + count; i++) begin
      bit key;
      key = key_first && (i == first);
      if (i == first) begin
        want = session_sent[s][i] + 5;
      end else begin
        want = (session_sent[s][i] + 5 > want + beats) ? session_sent[s][i] + 5 : want + beats;
      end
      beats = 1 + int'(has_operand) + 2 * int'(key);
      beats = (beats < 2) ? 2 : beats;
      $display("session %0d block %0d: request %0d cycles after its in_ beat, expected %0d, key_follows %0d",
               s, i, session_request[s][i] - session_sent[s][i] - 1, want - session_sent[s][i] - 1,
               session_key_follows[s][i]);
      if (session_request[s][i] != want) begin
        $display("ERROR: session %0d block %0d reached its engine in cycle %0d, expected %0d", s, i,
                 session_request[s][i], want);
        errors++;
      end
      if (session_key_follows[s][i] != key) begin
        $display("ERROR: session %0d block %0d has key_follows %0d, expected %0d", s, i,
                 session_key_follows[s][i], key);
        errors++;
      end
    end
    if (key_beats[s] - key_beats_before != 2 * int'(key_first)) begin
      $display("ERROR: session %0d sent %0d key beats, expected %0d", s, key_beats[s] - key_beats_before,
               2 * int'(key_first));
      errors++;
    end
  endtask

  // Send blocks of one session back to back to an idle partition and check their requests
  task automatic send_burst(input int s, input int count, input bit key_first, input bit has_operand);
    int key_beats_start;
    key_beats_start = key_beats[s];
    for (int b = 0; b < count; b++) begin
      send_data(s, random_block(), b == count - 1);
    end
    wait_results(2000);
    wait_idle();
    check_requests(s, count, key_first, has_operand, key_beats_start);
  endtask

  task automatic test_chain_keeps_residency();
    setup_session(40, 0, MODE_CTR, 1'b0, random_block());
    setup_session(41, 5, MODE_CTR, 1'b0, random_block() & 128'hffff_ffff_ffff_ffff);
    setup_session(42, 0, MODE_CBC, 1'b0, random_block());
    wait_sent();
    run_cycles(20);

    // Load each key, then write a new counter block or IV and send blocks right behind it
    send_burst(40, 1, 1'b1, 1'b1);
    send_context(40, TYPE_CHAIN, random_block());
    send_burst(40, 3, 1'b0, 1'b1);
    send_burst(41, 1, 1'b1, 1'b1);
    send_context(41, TYPE_CHAIN, random_block() & 128'hffff_ffff_ffff_ffff);
    send_burst(41, 2, 1'b0, 1'b1);
    send_burst(42, 1, 1'b1, 1'b0);
    send_context(42, TYPE_CHAIN, random_block());
    send_context(42, TYPE_CHAIN, random_block());
    send_burst(42, 1, 1'b0, 1'b0);
    for (int s = 40; s < 43; s++) begin
      $display("session %0d loaded its key %0d times on engine %0d slot %0d", s, key_loads[s], map_engine[s],
               map_slot[s]);
      if (key_loads[s] != 1) begin
        $display("ERROR: session %0d loaded its key again after a CHAIN write", s);
        errors++;
      end
    end
  endtask

  task automatic test_key_then_chain();
    setup_session(43, 1, MODE_CTR, 1'b0, random_block());
    wait_sent();
    run_cycles(20);
    send_burst(43, 1, 1'b1, 1'b1);

    // Write each key half, then a counter block
    send_context(43, TYPE_KEY_LO, random_block());
    send_context(43, TYPE_CHAIN, random_block());
    send_burst(43, 2, 1'b1, 1'b1);
    send_context(43, TYPE_KEY_HI, random_block());
    send_context(43, TYPE_CHAIN, random_block());
    send_burst(43, 2, 1'b1, 1'b1);
    $display("session 43 loaded its key %0d times", key_loads[43]);
    if (key_loads[43] != 3) begin
      $display("ERROR: expected a key load for the first block and after each key write");
      errors++;
    end
  endtask

  task automatic test_mode_then_block();
    setup_session(44, 0, MODE_CTR, 1'b0, random_block());
    setup_session(45, 0, MODE_ECB, 1'b0, random_block());
    wait_sent();
    run_cycles(20);
    send_burst(44, 1, 1'b1, 1'b1);
    send_burst(45, 1, 1'b1, 1'b0);
    $display("sessions 44 and 45 on engine %0d slot %0d and engine %0d slot %0d", map_engine[44], map_slot[44],
             map_engine[45], map_slot[45]);

    // Change the mode, then the cipher alone
    // The second write makes session 44 a triple-DES session with no key
    // write. Its slot 0 was cleared and is the oldest, so it takes pair 0 of
    // the idle engine 0 and evicts session 45 from slot 1.
    write_mode(44, 0, MODE_CBC, 1'b1, 1'b0);
    send_burst(44, 2, 1'b1, 1'b1);
    write_mode(44, 5, MODE_CTR, 1'b0, 1'b0);
    send_context(44, TYPE_CHAIN, random_block() & 128'hffff_ffff_ffff_ffff);
    send_burst(44, 2, 1'b1, 1'b1);
    $display("triple-DES session 44 took engine %0d slot %0d", map_engine[44], map_slot[44]);
    if ((map_engine[44] != 0) || (map_slot[44] != 0) || (map_cipher[44] != 5)) begin
      $display("ERROR: expected the triple-DES key on engine 0 pair 0");
      errors++;
    end
    send_burst(45, 1, 1'b1, 1'b0);
    $display("session 45 loaded its key again on engine %0d slot %0d", map_engine[45], map_slot[45]);
  endtask

  task automatic test_config_then_chain();
    setup_session(46, 2, MODE_CTR, 1'b0, random_block());
    wait_sent();
    run_cycles(20);
    send_burst(46, 1, 1'b1, 1'b1);

    // Load a microcode word, then write a counter block
    send_beat(CLASS_CONFIG, TYPE_UCODE, 12, 1'b0, random_block());
    send_context(46, TYPE_CHAIN, random_block());
    send_burst(46, 2, 1'b1, 1'b1);
    if (key_loads[46] != 2) begin
      $display("ERROR: session 46 loaded its key %0d times, expected 2", key_loads[46]);
      errors++;
    end
  endtask

  task automatic test_pair_beside_idle_key();
    setup_session(47, 0, MODE_ECB, 1'b0, random_block());
    setup_session(48, 5, MODE_CBC, 1'b1, random_block() & 128'hffff_ffff_ffff_ffff);
    wait_sent();
    run_cycles(20);

    // Put a single-slot key in slot 0 of engine 0, then bring a pair session
    // Pair 0 holds the idle key in slot 0 and a free slot 1, and pairs 1 to 3
    // are free. Slot 1 is the least recently used qualifying slot, so the
    // pair session takes pair 0 and evicts the idle key.
    send_burst(47, 1, 1'b1, 1'b0);
    send_burst(48, 1, 1'b1, 1'b1);
    $display("single-slot session 47 held engine 0 slot 0, pair session 48 took engine %0d slot %0d",
             map_engine[48], map_slot[48]);
    if ((map_engine[48] != 0) || (map_slot[48] != 0)) begin
      $display("ERROR: expected the pair session on engine 0 pair 0, the pair of the least recently used slot");
      errors++;
    end

    // The evicted session loads its key again, into the oldest free slot
    send_burst(47, 1, 1'b1, 1'b0);
    $display("session 47 loaded its key again on engine %0d slot %0d", map_engine[47], map_slot[47]);
    if ((map_engine[47] != 0) || (map_slot[47] != 2)) begin
      $display("ERROR: expected session 47 on engine 0 slot 2");
      errors++;
    end
  endtask

  task automatic test_every_slot_busy();
    int chained;
    int loads_before;
    int engine_before;
    int slot_before;
    bit filled;
    fill_slots(100);
    filled = 1'b1;
    for (int e = 0; e < 4; e++) begin
      for (int k = 0; k < 8; k++) begin
        filled = filled && (session_at(100, e, k) >= 0);
      end
    end
    if (!filled) begin
      $display("ERROR: the fill left a slot without a session");
      errors++;
      return;
    end
    setup_session(140, 0, MODE_ECB, 1'b0, random_block());
    wait_sent();
    run_cycles(20);

    // Keep every slot busy with one held block of each session
    done_manual_hold = 1'b1;
    for (int s = 100; s < 132; s++) begin
      send_data(s, random_block(), 1'b1);
    end
    wait_sent();
    run_cycles(100);

    // A CHAIN write waits for its session's block, and the beats behind it wait too
    chained = session_at(100, 1, 3);
    loads_before = key_loads[chained];
    engine_before = map_engine[chained];
    slot_before = map_slot[chained];
    map_engine[140] = -1;
    send_context(chained, TYPE_CHAIN, random_block());
    send_data(chained, random_block(), 1'b1);
    send_data(140, random_block(), 1'b1);
    wait_sent();
    run_cycles(200);
    if (!(dut.head_context && (dut.head_session == 8'(chained)))) begin
      $display("ERROR: the CHAIN write of session %0d is not waiting at the input stage", chained);
      errors++;
    end
    if ((session_request[chained].size() != session_sent[chained].size() - 1) || (map_engine[140] >= 0)) begin
      $display("ERROR: a block behind the waiting CHAIN write reached an engine");
      errors++;
    end

    // Release the results
    done_manual_hold = 1'b0;
    wait_results(5000);
    $display("session %0d stayed on engine %0d slot %0d with %0d key loads; session 140 took engine %0d slot %0d",
             chained, map_engine[chained], map_slot[chained], key_loads[chained], map_engine[140], map_slot[140]);
    if ((key_loads[chained] != loads_before) || (map_engine[chained] != engine_before)
        || (map_slot[chained] != slot_before) || session_key_follows[chained][session_key_follows[chained].size() - 1]) begin
      $display("ERROR: session %0d lost its key through the CHAIN write", chained);
      errors++;
    end
    if (map_engine[140] < 0) begin
      $display("ERROR: session 140 found no slot after the release");
      errors++;
    end
  endtask

  // Cases for the use order, the slot pairs and counts, and the issue queue

  // Send a new session's block to engine e while the engines below it hold a block each
  // The load rule gives a new session the least loaded engine, lower first on a tie, so one held
  // block on each lower engine steers it to engine e.
  task automatic send_to_engine(input int s, input int e, input int holder_first, input int holder_slot);
    for (int d = 0; d < e; d++) begin
      engine_hold[d] = 1'b1;
      send_data(session_at(holder_first, d, holder_slot), random_block(), 1'b1);
    end
    wait_sent();
    run_cycles(20);
    map_engine[s] = -1;
    send_data(s, random_block(), 1'b1);
    wait_sent();
    run_cycles(40);
    for (int d = 0; d < e; d++) begin
      engine_hold[d] = 1'b0;
    end
    wait_results(2000);
    wait_idle();
  endtask

  // Send one block to each session of engine e in the listed slots
  task automatic touch_slots(input int first, input int e, input int slots [$]);
    foreach (slots[i]) begin
      send_data(session_at(first, e, slots[i]), random_block(), 1'b1);
    end
    wait_results(2000);
    wait_idle();
  endtask

  task automatic expect_slot(input int s, input int e, input int slot, input string why);
    $display("session %0d took engine %0d slot %0d, expected engine %0d slot %0d", s, map_engine[s], map_slot[s],
             e, slot);
    if ((map_engine[s] != e) || (map_slot[s] != slot)) begin
      $display("ERROR: session %0d should take engine %0d slot %0d, %s", s, e, slot, why);
      errors++;
    end
  endtask

  task automatic expect_resident(input int s);
    int loads;
    loads = key_loads[s];
    send_data(s, random_block(), 1'b1);
    wait_results(2000);
    wait_idle();
    if (key_loads[s] != loads) begin
      $display("ERROR: session %0d lost its key on engine %0d slot %0d", s, map_engine[s], map_slot[s]);
      errors++;
    end
  endtask

  task automatic test_use_order_per_engine();
    int fresh;
    int kept;
    fill_slots(100);
    for (int s = 140; s < 152; s++) begin
      setup_session(s, 0, MODE_ECB, 1'b0, 128'd0);
    end
    wait_sent();
    run_cycles(20);
    fresh = 140;
    for (int e = 0; e < 4; e++) begin
      // Clear slot 0 alone while slot 5 is the least recently used resident key
      touch_slots(100, e, '{0, 1, 2, 3, 4, 6, 7});
      send_context(session_at(100, e, 0), TYPE_KEY_LO, random_block());
      wait_sent();
      run_cycles(20);
      send_to_engine(fresh, e, 100, 3);
      expect_slot(fresh, e, 0, "the slot that a key write cleared is the oldest");
      fresh++;

      // Slot 1 is the least recently used and slot 2 the next
      touch_slots(100, e, '{3, 4, 5, 6, 7});
      send_data(fresh - 1, random_block(), 1'b1);
      wait_results(2000);
      wait_idle();
      send_to_engine(fresh, e, 100, 3);
      expect_slot(fresh, e, 1, "the least recently used slot");
      fresh++;

      // Clear slot 6 alone and check that its neighbour keeps its key
      kept = session_at(100, e, 7);
      send_context(session_at(100, e, 6), TYPE_KEY_LO, random_block());
      wait_sent();
      run_cycles(20);
      send_to_engine(fresh, e, 100, 3);
      expect_slot(fresh, e, 6, "the slot that a key write cleared is the oldest");
      fresh++;
      expect_resident(kept);
    end
  endtask

  // Queue beats for engine 3 behind its six credits, then let them drain
  task automatic queue_for_engine_3(input int first);
    engine_hold[3] = 1'b1;
    for (int k = 0; k < 8; k++) begin
      send_data(session_at(first, 3, k), random_block(), 1'b1);
    end
    send_data(session_at(first, 3, 5), random_block(), 1'b1);
    wait_sent();
    run_cycles(40);
    require(dut.u_issue_queue.queue_count[3] != 5'd0, "beats queued for engine 3");
    engine_hold[3] = 1'b0;
    wait_results(2000);
    wait_idle();
  endtask

  task automatic test_reset_between_fills();
    // Leave the issue queue of engine 3 and the use order away from their reset state
    // Engine 3 takes no beat while it is held, so the beats past its six credits are queued.
    fill_slots(100);
    queue_for_engine_3(100);

    // Reset for the specification's minimum of 16 cycles, then fill again
    $display("%0d: reset for 16 cycles", cycle);
    rst_n = 1'b0;
    run_cycles(16);
    rst_n = 1'b1;
    run_cycles(20);
    fill_slots(140);
    queue_for_engine_3(140);
    for (int s = 140; s < 172; s++) begin
      expect_resident(s);
    end
  endtask

  task automatic test_set_aside_every_slot();
    int s;
    int set_aside_before;
    int order [4][$];
    for (s = 100; s < 132; s++) begin
      setup_session(s, 0, MODE_CBC, 1'b0, random_block());
    end
    wait_sent();
    run_cycles(20);
    for (s = 100; s < 132; s++) begin
      map_engine[s] = -1;
      send_data(s, random_block(), 1'b1);
    end
    wait_results(5000);
    wait_idle();
    for (s = 140; s < 172; s++) begin
      setup_session(s, 0, MODE_ECB, 1'b0, 128'd0);
      map_engine[s] = -1;
    end
    wait_sent();
    run_cycles(20);

    // Send two chained blocks to every slot in turn, so the second is set aside
    set_aside_before = count_set_aside;
    for (int e = 0; e < 4; e++) begin
      order[e] = {};
      for (int k = 0; k < 8; k++) begin
        if (session_at(100, e, k) < 0) begin
          order[e].push_front(k);
        end
      end
      if (order[e].size() > 1) begin
        $display("ERROR: the fill left %0d slots of engine %0d free", order[e].size(), e);
        errors++;
      end
      for (int k = 0; k < 8; k++) begin
        s = session_at(100, e, k);
        if (s < 0) begin
          continue;
        end
        order[e].push_back(k);
        send_data(s, random_block(), 1'b0);
        send_data(s, random_block(), 1'b1);
        wait_results(2000);
        wait_idle();
      end
    end
    require(count_set_aside - set_aside_before >= 31, "a set-aside block on every resident slot");

    // Every slot is idle again, so new sessions take a free slot, then the others in the order they were used
    s = 140;
    for (int e = 0; e < 4; e++) begin
      foreach (order[e][i]) begin
        send_to_engine(s, e, 140, 0);
        expect_slot(s, e, order[e][i], "a free slot, else the least recently used one, idle after its set-aside block");
        s++;
      end
    end
  endtask

  // Run the selected case
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "forwarding";
    end
    $display("dispatch test %s: starting", test_name);
    rst_n = 1'b0;
    run_cycles(8);
    rst_n = 1'b1;
    run_cycles(20);
    case (test_name)
      "latency": test_latency();
      "forwarding": test_forwarding();
      "chained_full_queue": test_chained_full_queue();
      "new_session_burst": test_new_session_burst();
      "two_slot_key": test_two_slot_key();
      "context_write": test_context_write();
      "config_set_aside": test_config_set_aside();
      "config_reloads_keys": test_config_reloads_keys();
      "done_burst": test_done_burst();
      "random_mix": test_random_mix();
      "slot_wait_with_set_aside": test_slot_wait_with_set_aside();
      "reentry_with_two_set_aside": test_reentry_with_two_set_aside();
      "chain_write_between_blocks": test_chain_write_between_blocks();
      "pair_odd_slot_busy": test_pair_odd_slot_busy();
      "issue_queue_full": test_issue_queue_full();
      "ctr_forward_under_done_traffic": test_ctr_forward_under_done_traffic();
      "set_aside_holds_pairs": test_set_aside_holds_pairs();
      "ctr32_wrap": test_ctr32_wrap();
      "ctr32_forward_wrap": test_ctr32_forward_wrap();
      "ctr32_mode_change": test_ctr32_mode_change();
      "chain_keeps_residency": test_chain_keeps_residency();
      "key_then_chain": test_key_then_chain();
      "mode_then_block": test_mode_then_block();
      "config_then_chain": test_config_then_chain();
      "pair_beside_idle_key": test_pair_beside_idle_key();
      "every_slot_busy": test_every_slot_busy();
      "use_order_per_engine": test_use_order_per_engine();
      "reset_between_fills": test_reset_between_fills();
      "set_aside_every_slot": test_set_aside_every_slot();
      default: begin
        $display("ERROR: unknown test %s", test_name);
        errors++;
      end
    endcase
    wait_idle();
    report_events();
    $display("pair choices: %0d cycles checked, %0d taken by a new pair session", pair_checks, pair_taken);
    for (int s = 0; s < 256; s++) begin
      if (expected[s].size() != 0) begin
        $display("ERROR: session %0d has %0d results missing", s, expected[s].size());
        errors++;
      end
    end
    if (scan_out != 16'd0) begin
      $display("ERROR: scan_out is not tied low");
      errors++;
    end
    if (errors == 0) begin
      $display("dispatch test %s: PASS at cycle %0d", test_name, cycle);
      $finish;
    end else begin
      $fatal(1, "dispatch test %s: FAIL with %0d errors", test_name, errors);
    end
  end

endmodule
