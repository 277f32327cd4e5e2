// Session dispatch partition
module session_dispatch
  import dispatch_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_sb,
  input  logic [1:0]   in_kind,
  output logic         in_credit,
  output logic         req0_valid,
  output logic [127:0] req0_data,
  output logic [35:0]  req0_ctrl,
  input  logic         req0_credit,
  output logic         req1_valid,
  output logic [127:0] req1_data,
  output logic [35:0]  req1_ctrl,
  input  logic         req1_credit,
  output logic         req2_valid,
  output logic [127:0] req2_data,
  output logic [35:0]  req2_ctrl,
  input  logic         req2_credit,
  output logic         req3_valid,
  output logic [127:0] req3_data,
  output logic [35:0]  req3_ctrl,
  input  logic         req3_credit,
  input  logic         done_valid,
  input  logic [127:0] done_data,
  input  logic [16:0]  done_ctrl,
  output logic         done_credit,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic         reset_n;

  logic         head_valid;
  logic [127:0] head_data;
  logic [12:0]  head_sb;
  logic [1:0]   head_kind;
  logic         head_take;
  logic [7:0]   head_session;
  logic [3:0]   head_type;
  logic         head_last;
  logic         head_block;
  logic         head_context;
  logic         head_config;
  logic         head_drop;
  logic         head_inflight;
  logic         head_set_aside;
  logic         head_busy;
  logic         head_clear_race;
  logic         head_wants_lookup;
  logic         head_wants_set_aside;

  logic         set_aside_push;
  logic         set_aside_pop;
  logic         set_aside_full;
  logic         set_aside_empty;
  logic         set_aside_ready;
  logic [7:0]   set_aside_entry;
  logic [7:0]   set_aside_session;
  logic         set_aside_last;
  logic [127:0] set_aside_block;

  logic         lookup_open;
  logic         lookup_fire;
  logic         select_set_aside;
  logic         select_head;
  logic [7:0]   lookup_session;
  logic         lookup_q;
  logic [7:0]   l_session;
  logic [127:0] l_block;
  logic         l_last;
  logic         l_from_set_aside;
  logic [7:0]   l_set_aside_entry;

  logic [127:0] ctx_key_low_rdata;
  logic [127:0] ctx_key_high_rdata;
  logic [127:0] ctx_chain_rdata;
  logic [31:0]  ctx_mode_rdata;
  logic         ctx_key_low_write;
  logic         ctx_key_high_write;
  logic         ctx_mode_write;
  logic [7:0]   ctx_address;
  logic         context_go;
  logic         context_chain;
  logic         context_clears;
  logic         config_go;
  logic [35:0]  config_ctrl;

  logic         forward_match;
  logic [127:0] forward_value;
  logic         forward_push;
  logic [7:0]   forward_push_session;
  logic [127:0] forward_push_value;
  logic         forward_write;
  logic [7:0]   forward_write_session;
  logic [127:0] forward_write_value;
  logic         forward_room;
  logic         late_room;
  logic         done_written;

  logic [127:0] chain_value;
  logic [2:0]   cipher;
  logic         engine_decrypt;
  logic         two_slot;
  logic         chained;
  logic         has_operand;
  logic         chain_out;
  logic         chain_extra;
  logic [127:0] input_data;
  logic [127:0] operand_data;
  logic         update_valid;
  logic [127:0] update_value;

  logic         hit_valid;
  logic [1:0]   hit_engine;
  logic [2:0]   hit_slot;
  logic         choose_valid;
  logic [1:0]   choose_engine;
  logic [2:0]   choose_slot;
  logic         idle;
  logic [1:0]   c4_engine;
  logic [2:0]   c4_slot;
  logic [3:0]   c4_beats;
  logic         c4_room;
  logic         accept;
  logic [3:0]   room_q [4];

  logic                         beat_valid;
  logic [1:0]                   beat_engine;
  logic [127:0]                 beat_data;
  logic [BEAT_CONTROL_BITS-1:0] beat_ctrl;
  logic [2:0]                   issue_remaining;
  logic                         bypass;
  logic                         queue_write;

  logic                         queue_write_enable;
  logic [5:0]                   queue_write_address;
  logic                         queue_read_enable;
  logic [5:0]                   queue_read_address;
  logic [63:0]                  queue_low_rdata;
  logic [63:0]                  queue_high_rdata;
  logic [3:0]                   read_take;
  logic                         arrive_valid;
  logic [1:0]                   arrive_engine;
  logic [BEAT_CONTROL_BITS-1:0] arrive_ctrl;
  logic [3:0]                   engine_empty;
  logic [4:0]                   queue_count [4];

  logic [3:0]   credit_available;
  logic [3:0]   credit_take;
  logic [3:0]   send_valid;
  logic [127:0] send_data [4];
  logic [35:0]  send_ctrl [4];
  logic [3:0]   req_valid;
  logic [127:0] req_data [4];
  logic [35:0]  req_ctrl [4];
  logic [3:0]   req_credit;

  logic         done_head_valid;
  logic [127:0] done_head_data;
  logic [14:0]  done_head_ctrl;
  logic         done_take;
  logic         done_waiting;
  logic         done_push;
  logic [7:0]   done_session;
  logic [2:0]   done_slot;
  logic         done_chain;
  logic         done_final;
  logic [1:0]   done_engine;
  logic         release_valid;
  logic         release_clear;

  // Register the reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Input stage
  dispatch_input_stage u_input_stage (
    .clk        (clk),
    .reset_n    (reset_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_sb      (in_sb),
    .in_kind    (in_kind),
    .in_credit  (in_credit),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_sb    (head_sb),
    .head_kind  (head_kind),
    .head_take  (head_take)
  );

  assign head_session = head_sb[7:0];
  assign head_type = head_sb[11:8];
  assign head_last = head_sb[12];
  assign head_block = head_valid && (head_kind == CLASS_DATA);
  assign head_context = head_valid && (head_kind == CLASS_CONTEXT);
  assign head_config = head_valid && (head_kind == CLASS_CONFIG);
  assign head_drop = head_valid && (head_kind == 2'd3);

  // Check the head block's session for earlier chained blocks
  dispatch_inflight u_inflight (
    .clk           (clk),
    .reset_n       (reset_n),
    .query_session (head_session),
    .query_set     (head_inflight),
    .set_valid     (accept && chained),
    .set_session   (l_session),
    .clear_valid   (release_clear),
    .clear_session (done_session)
  );

  // Hold the head while its session's in-flight bit clears
  // The clear marks the session's oldest set-aside block, and a block pushed in
  // the same cycle would miss the mark.
  assign head_clear_race = release_clear && (done_session == head_session);

  assign head_wants_set_aside = head_block && (head_inflight || head_set_aside)
                                && !set_aside_full && !head_clear_race;
  assign head_wants_lookup = head_block && !head_inflight && !head_set_aside
                             && !set_aside_full && !head_clear_race;

  // Set-aside queue
  assign set_aside_push = head_wants_set_aside;

  dispatch_set_aside u_set_aside (
    .clk           (clk),
    .reset_n       (reset_n),
    .push_valid    (set_aside_push),
    .push_session  (head_session),
    .push_last     (head_last),
    .push_block    (head_data),
    .pop_valid     (set_aside_pop),
    .pop_entry     (l_set_aside_entry),
    .mark_valid    (release_clear),
    .mark_session  (done_session),
    .query_session (head_session),
    .query_hit     (head_set_aside),
    .full          (set_aside_full),
    .empty         (set_aside_empty),
    .ready_valid   (set_aside_ready),
    .ready_entry   (set_aside_entry),
    .ready_session (set_aside_session),
    .ready_last    (set_aside_last),
    .ready_block   (set_aside_block)
  );

  // Start a lookup at most every other cycle
  // A block leaves the head or the set-aside queue only when C4 accepts it, so
  // a block that waits for a slot or for queue room is looked up again, and
  // ready set-aside blocks pass it. The issue register must be down to one beat
  // by C4.
  assign lookup_open = !lookup_q && (issue_remaining <= 3'd2);
  assign select_set_aside = set_aside_ready;
  assign select_head = !set_aside_ready && head_wants_lookup;
  assign lookup_fire = lookup_open && (select_set_aside || select_head);
  assign lookup_session = select_set_aside ? set_aside_session : head_session;
  assign set_aside_pop = accept && l_from_set_aside;

  // Lookup stage register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_q <= 1'b0;
    end else begin
      lookup_q <= lookup_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_fire) begin
      l_session <= lookup_session;
      l_block <= select_set_aside ? set_aside_block : head_data;
      l_last <= select_set_aside ? set_aside_last : head_last;
      l_from_set_aside <= select_set_aside;
      l_set_aside_entry <= set_aside_entry;
    end
  end

  // Context write at the head
  // It waits for an empty lookup pipeline and an idle session, and takes a
  // cycle with no lookup. A chaining value goes through the forwarding register.
  assign context_chain = (head_type == TYPE_CHAIN);
  assign context_go = head_context && !lookup_q && !lookup_fire && !head_busy
                      && (!context_chain || (late_room && !done_push));
  assign ctx_key_low_write = context_go && (head_type == TYPE_KEY_LOW);
  assign ctx_key_high_write = context_go && (head_type == TYPE_KEY_HIGH);
  assign ctx_mode_write = context_go && (head_type != TYPE_KEY_LOW) && (head_type != TYPE_KEY_HIGH)
                          && !context_chain;
  assign ctx_address = lookup_fire ? lookup_session : head_session;

  // Residency clear of a context write
  // A key or mode write clears the session's residency, so that its next block loads the key again. A chaining
  // value write keeps it, because the round keys do not depend on the chaining value.
  assign context_clears = context_go && !context_chain;

  // Context store
  ram_256x128 u_ctx_key_lo (
    .clk   (clk),
    .ce    (lookup_fire || ctx_key_low_write),
    .we    (ctx_key_low_write),
    .addr  (ctx_address),
    .wdata (head_data),
    .rdata (ctx_key_low_rdata)
  );

  ram_256x128 u_ctx_key_hi (
    .clk   (clk),
    .ce    (lookup_fire || ctx_key_high_write),
    .we    (ctx_key_high_write),
    .addr  (ctx_address),
    .wdata (head_data),
    .rdata (ctx_key_high_rdata)
  );

  ram_256x128 u_ctx_chain (
    .clk   (clk),
    .ce    (lookup_fire || forward_write),
    .we    (forward_write),
    .addr  (lookup_fire ? lookup_session : forward_write_session),
    .wdata (forward_write_value),
    .rdata (ctx_chain_rdata)
  );

  ram_256x32 u_ctx_mode (
    .clk   (clk),
    .ce    (lookup_fire || ctx_mode_write),
    .we    (ctx_mode_write),
    .addr  (ctx_address),
    .wdata (head_data[31:0]),
    .rdata (ctx_mode_rdata)
  );

  // Forwarding register
  // C4 pushes in a cycle after a lookup, which is always a write cycle, so it
  // never finds both entries pending. Pushes from the done queue and context
  // writes take cycles without C4 and need one entry free of its write.
  assign late_room = !lookup_q && forward_room;
  assign done_push = done_head_valid && done_chain && !done_waiting && late_room;
  assign forward_push = (accept && update_valid) || done_push || (context_go && context_chain);

  always_comb begin
    if (lookup_q) begin
      forward_push_session = l_session;
      forward_push_value = update_value;
    end else if (done_push) begin
      forward_push_session = done_session;
      forward_push_value = done_head_data;
    end else begin
      forward_push_session = head_session;
      forward_push_value = head_data;
    end
  end

  dispatch_forwarding u_forwarding (
    .clk            (clk),
    .reset_n        (reset_n),
    .lookup_session (lookup_session),
    .match_valid    (forward_match),
    .match_value    (forward_value),
    .push_valid     (forward_push),
    .push_session   (forward_push_session),
    .push_value     (forward_push_value),
    .push_from_done (done_push),
    .write_cycle    (!lookup_fire),
    .write_valid    (forward_write),
    .write_session  (forward_write_session),
    .write_value    (forward_write_value),
    .room           (forward_room),
    .done_written   (done_written)
  );

  // Form the beats at C4
  assign chain_value = forward_match ? forward_value : ctx_chain_rdata;

  dispatch_beat_former u_beat_former (
    .mode_word      (ctx_mode_rdata),
    .block          (l_block),
    .chain          (chain_value),
    .cipher         (cipher),
    .engine_decrypt (engine_decrypt),
    .two_slot       (two_slot),
    .chained        (chained),
    .has_operand    (has_operand),
    .chain_out      (chain_out),
    .chain_extra    (chain_extra),
    .input_data     (input_data),
    .operand_data   (operand_data),
    .update_valid   (update_valid),
    .update_value   (update_value)
  );

  // Residency table and engine choice
  dispatch_residency u_residency (
    .clk             (clk),
    .reset_n         (reset_n),
    .lookup_session  (lookup_session),
    .hit_valid       (hit_valid),
    .hit_engine      (hit_engine),
    .hit_slot        (hit_slot),
    .two_slot        (two_slot),
    .choose_valid    (choose_valid),
    .choose_engine   (choose_engine),
    .choose_slot     (choose_slot),
    .head_session    (head_session),
    .head_busy       (head_busy),
    .accept_valid    (accept),
    .accept_new      (!hit_valid),
    .accept_count    (!l_from_set_aside),
    .accept_two_slot (two_slot),
    .accept_engine   (c4_engine),
    .accept_slot     (c4_slot),
    .accept_session  (l_session),
    .set_aside_count (set_aside_push),
    .release_valid   (release_valid),
    .release_engine  (done_engine),
    .release_slot    (done_slot),
    .clear_valid     (context_clears),
    .clear_all       (config_go),
    .idle            (idle)
  );

  // Accept the block when its engine's queue has room for every beat
  assign c4_engine = hit_valid ? hit_engine : choose_engine;
  assign c4_slot = hit_valid ? hit_slot : choose_slot;
  assign c4_beats = {!hit_valid, !hit_valid, has_operand, 1'b1};
  assign c4_room = room_q[c4_engine][{!hit_valid, has_operand}];
  assign accept = lookup_q && (hit_valid || choose_valid) && c4_room;

  // Register whether each engine's queue has room for one to four beats
  // Beats still in the issue register count as queued. Bit n is room for n + 1
  // beats, and a block has one more for an operand and two more for its key.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      logic [4:0] free;
      free = 5'd16 - queue_count[e] - ((beat_engine == 2'(e)) ? {2'd0, issue_remaining} : 5'd0);
      for (int n = 0; n < 4; n++) begin
        room_q[e][n] <= (free >= 5'(n + 1));
      end
    end
  end

  // Issue register
  dispatch_issue_stage u_issue_stage (
    .clk              (clk),
    .reset_n          (reset_n),
    .load             (lookup_q),
    .load_beats       (accept ? c4_beats : 4'd0),
    .load_engine      (c4_engine),
    .load_session     (l_session),
    .load_slot        (c4_slot),
    .load_cipher      (cipher),
    .load_decrypt     (engine_decrypt),
    .load_has_operand (has_operand),
    .load_key_follows (!hit_valid),
    .load_chain_out   (chain_out),
    .load_chain_extra (chain_extra),
    .load_last        (l_last),
    .load_input       (input_data),
    .load_operand     (operand_data),
    .load_key_low     (ctx_key_low_rdata),
    .load_key_high    (ctx_key_high_rdata),
    .beat_valid       (beat_valid),
    .beat_engine      (beat_engine),
    .beat_data        (beat_data),
    .beat_ctrl        (beat_ctrl),
    .remaining        (issue_remaining)
  );

  // Bypass an empty queue when the engine holds a credit
  assign bypass = beat_valid && engine_empty[beat_engine] && credit_available[beat_engine];
  assign queue_write = beat_valid && !bypass;

  // Issue queues
  dispatch_issue_queue u_issue_queue (
    .clk                 (clk),
    .reset_n             (reset_n),
    .write_valid         (queue_write),
    .write_engine        (beat_engine),
    .write_ctrl          (beat_ctrl),
    .queue_write_enable  (queue_write_enable),
    .queue_write_address (queue_write_address),
    .credit_available    (credit_available),
    .read_take           (read_take),
    .queue_read_enable   (queue_read_enable),
    .queue_read_address  (queue_read_address),
    .arrive_valid        (arrive_valid),
    .arrive_engine       (arrive_engine),
    .arrive_ctrl         (arrive_ctrl),
    .engine_empty        (engine_empty),
    .queue_count         (queue_count)
  );

  regfile_64x64 u_queue_lo (
    .clk          (clk),
    .read_enable  (queue_read_enable),
    .read_addr    (queue_read_address),
    .read_data    (queue_low_rdata),
    .write_enable (queue_write_enable),
    .write_addr   (queue_write_address),
    .write_data   (beat_data[63:0]),
    .write_mask   ({64{1'b1}})
  );

  regfile_64x64 u_queue_hi (
    .clk          (clk),
    .read_enable  (queue_read_enable),
    .read_addr    (queue_read_address),
    .read_data    (queue_high_rdata),
    .write_enable (queue_write_enable),
    .write_addr   (queue_write_address),
    .write_data   (beat_data[127:64]),
    .write_mask   ({64{1'b1}})
  );

  // Configuration beat to all four engines
  // It waits until no block is in the lookup pipeline, set aside, queued or in
  // flight, and until every engine holds a credit.
  assign config_go = head_config && !lookup_q && set_aside_empty && idle
                     && (&credit_available);

  always_comb begin
    config_ctrl = '0;
    config_ctrl[2:0] = head_type[1] ? REQUEST_PATTERN : REQUEST_UCODE;
    config_ctrl[22] = head_last;
    config_ctrl[31:23] = head_type[1] ? {head_session, head_last} : {1'b0, head_session};
  end

  // Take the head
  assign head_take = (accept && !l_from_set_aside) || set_aside_push || context_go || config_go || head_drop;

  // Select each engine's request
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      logic arrive;
      logic direct;
      arrive = arrive_valid && (arrive_engine == 2'(e));
      direct = bypass && (beat_engine == 2'(e));
      send_valid[e] = arrive || direct || config_go;
      credit_take[e] = read_take[e] || direct || config_go;
      if (arrive) begin
        send_data[e] = {queue_high_rdata, queue_low_rdata};
        send_ctrl[e] = request_control(arrive_ctrl);
      end else if (direct) begin
        send_data[e] = beat_data;
        send_ctrl[e] = request_control(beat_ctrl);
      end else begin
        send_data[e] = head_data;
        send_ctrl[e] = config_ctrl;
      end
    end
  end

  // Request ports
  assign req_credit = {req3_credit, req2_credit, req1_credit, req0_credit};

  for (genvar e = 0; e < 4; e++) begin : g_request
    dispatch_request_port u_request_port (
      .clk              (clk),
      .reset_n          (reset_n),
      .credit_take      (credit_take[e]),
      .credit_available (credit_available[e]),
      .send_valid       (send_valid[e]),
      .send_data        (send_data[e]),
      .send_ctrl        (send_ctrl[e]),
      .req_valid        (req_valid[e]),
      .req_data         (req_data[e]),
      .req_ctrl         (req_ctrl[e]),
      .req_credit       (req_credit[e])
    );
  end

  assign req0_valid = req_valid[0];
  assign req0_data = req_data[0];
  assign req0_ctrl = req_ctrl[0];
  assign req1_valid = req_valid[1];
  assign req1_data = req_data[1];
  assign req1_ctrl = req_ctrl[1];
  assign req2_valid = req_valid[2];
  assign req2_data = req_data[2];
  assign req2_ctrl = req_ctrl[2];
  assign req3_valid = req_valid[3];
  assign req3_data = req_data[3];
  assign req3_ctrl = req_ctrl[3];

  // Done queue
  dispatch_done_queue u_done_queue (
    .clk         (clk),
    .reset_n     (reset_n),
    .done_valid  (done_valid),
    .done_data   (done_data),
    .done_ctrl   (done_ctrl),
    .done_credit (done_credit),
    .head_valid  (done_head_valid),
    .head_data   (done_head_data),
    .head_ctrl   (done_head_ctrl),
    .head_take   (done_take)
  );

  assign done_session = done_head_ctrl[7:0];
  assign done_slot = done_head_ctrl[10:8];
  assign done_chain = done_head_ctrl[11];
  assign done_final = done_head_ctrl[12];
  assign done_engine = done_head_ctrl[14:13];

  // Process the done head
  // A chaining value waits in the queue until it has been written, then
  // releases its slot and clears the session's in-flight bit.
  assign release_clear = done_waiting && done_written;
  assign done_take = release_clear || (done_head_valid && !done_chain);
  assign release_valid = done_take && done_final;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_waiting <= 1'b0;
    end else if (done_push) begin
      done_waiting <= 1'b1;
    end else if (release_clear) begin
      done_waiting <= 1'b0;
    end
  end

  // Tie the scan chains, which the flow stitches
  assign scan_out = '0;

endmodule
