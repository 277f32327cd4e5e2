// Residency table of the engines' key slots
module dispatch_residency (
  input  logic       clk,
  input  logic       reset_n,
  input  logic [7:0] lookup_session,
  output logic       hit_valid,
  output logic [1:0] hit_engine,
  output logic [2:0] hit_slot,
  input  logic       two_slot,
  output logic       choose_valid,
  output logic [1:0] choose_engine,
  output logic [2:0] choose_slot,
  input  logic [7:0] head_session,
  output logic       head_busy,
  input  logic       accept_valid,
  input  logic       accept_new,
  input  logic       accept_count,
  input  logic       accept_two_slot,
  input  logic [1:0] accept_engine,
  input  logic [2:0] accept_slot,
  input  logic [7:0] accept_session,
  input  logic       set_aside_count,
  input  logic       release_valid,
  input  logic [1:0] release_engine,
  input  logic [2:0] release_slot,
  input  logic       clear_valid,
  input  logic       clear_all,
  output logic       idle
);

  localparam int SLOTS = 32;

  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_pair;
  logic [7:0]       slot_session [SLOTS];
  logic [5:0]       slot_count [SLOTS];
  logic [5:0]       engine_load [4];
  logic [27:0]      older [4];
  logic             order [4][8][8];
  logic [SLOTS-1:0] busy;
  logic [SLOTS-1:0] lookup_hit;
  logic [SLOTS-1:0] head_hit;
  logic [1:0]       head_engine;
  logic [2:0]       head_slot;
  logic             lookup_any;
  logic [1:0]       lookup_engine;
  logic [2:0]       lookup_slot;
  logic [3:0]       single_ok;
  logic [3:0]       pair_ok;
  logic [2:0]       single_slot [4];
  logic [1:0]       pair_index [4];
  logic             load_before [4][4];
  logic [3:0]       single_winner;
  logic [3:0]       pair_winner;
  logic [1:0]       single_engine;
  logic [1:0]       pair_engine;
  logic             single_valid_q;
  logic [1:0]       single_engine_q;
  logic [2:0]       single_slot_q;
  logic             pair_valid_q;
  logic [1:0]       pair_engine_q;
  logic [2:0]       pair_slot_q;
  logic [SLOTS-1:0] assign_slot;
  logic [SLOTS-1:0] partner_clear;
  logic [SLOTS-1:0] context_clear;
  logic [SLOTS-1:0] touch;
  logic [SLOTS-1:0] make_oldest;
  logic [SLOTS-1:0] count_up;
  logic [SLOTS-1:0] count_down;
  logic             set_aside_q;
  logic [1:0]       set_aside_engine;
  logic [2:0]       set_aside_slot;

  // Encode the engine and lowest slot of a session's hits
  // A session holds one slot or one aligned pair, so an even hit names the slot.
  function automatic logic [4:0] encode_hit(input logic [SLOTS-1:0] hit);
    logic [7:0] merged;
    logic [1:0] engine;
    logic [2:0] slot;
    merged = hit[7:0] | hit[15:8] | hit[23:16] | hit[31:24];
    engine[1] = |hit[31:16];
    engine[0] = |hit[15:8] || |hit[31:24];
    slot[2] = |merged[7:4];
    slot[1] = |merged[3:2] || |merged[7:6];
    slot[0] = (merged[1] || merged[3] || merged[5] || merged[7])
              && !(merged[0] || merged[2] || merged[4] || merged[6]);
    encode_hit = {engine, slot};
  endfunction

  // Place slot pair k < j in the stored half of the use order
  function automatic int order_bit(input int k, input int j);
    order_bit = 8 * k - (k * (k + 1)) / 2 + j - k - 1;
  endfunction

  // Pick the least recently used slot of a candidate set
  function automatic logic [2:0] least_recent(input logic [7:0] candidate,
                                              input logic use_order [8][8]);
    logic [2:0] slot;
    logic       oldest;
    slot = 3'd0;
    for (int k = 0; k < 8; k++) begin
      oldest = candidate[k];
      for (int j = 0; j < 8; j++) begin
        if (j != k) begin
          oldest = oldest && (!candidate[j] || use_order[k][j]);
        end
      end
      if (oldest) begin
        slot = 3'(k);
      end
    end
    least_recent = slot;
  endfunction

  // Mark slots with a block queued, set aside or in flight
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      busy[i] = (slot_count[i] != 6'd0) || (slot_pair[i] && (slot_count[i ^ 1] != 6'd0));
    end
  end

  // Search for the lookup and head sessions
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      lookup_hit[i] = slot_valid[i] && (slot_session[i] == lookup_session);
      head_hit[i] = slot_valid[i] && (slot_session[i] == head_session);
    end
  end

  assign lookup_any = |lookup_hit;
  assign {lookup_engine, lookup_slot} = encode_hit(lookup_hit);
  assign {head_engine, head_slot} = encode_hit(head_hit);
  assign head_busy = |(head_hit & busy);

  // Count a set-aside block one cycle later, off the head's search path
  // Its slot is busy already with the session's earlier block, so the late
  // count lets no eviction through.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      set_aside_q <= 1'b0;
    end else begin
      set_aside_q <= set_aside_count;
    end
  end

  always_ff @(posedge clk) begin
    if (set_aside_count) begin
      set_aside_engine <= head_engine;
      set_aside_slot <= head_slot;
    end
  end

  // Find each engine's eligible single slot and aligned pair
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      logic [7:0] qualify;
      logic [3:0] pair_qualify;
      logic [7:0] pair_candidate;
      for (int k = 0; k < 8; k++) begin
        qualify[k] = !slot_valid[8*e+k] || !busy[8*e+k];
      end
      for (int p = 0; p < 4; p++) begin
        pair_qualify[p] = qualify[2*p] && qualify[2*p+1];
        pair_candidate[2*p] = pair_qualify[p];
        pair_candidate[2*p+1] = pair_qualify[p];
      end
      single_ok[e] = |qualify;
      pair_ok[e] = |pair_qualify;
      single_slot[e] = least_recent(qualify, order[e]);
      pair_index[e] = 2'(least_recent(pair_candidate, order[e]) >> 1);
    end
  end

  // Order the engines by load, lower engine first on a tie
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i < j) begin
          load_before[i][j] = (engine_load[i] <= engine_load[j]);
        end else begin
          load_before[i][j] = (engine_load[i] < engine_load[j]);
        end
      end
    end
  end

  // Choose the least loaded engine with an eligible slot, for one slot and for a pair
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      single_winner[e] = single_ok[e];
      pair_winner[e] = pair_ok[e];
      for (int j = 0; j < 4; j++) begin
        if (j != e) begin
          single_winner[e] = single_winner[e] && (!single_ok[j] || load_before[e][j]);
          pair_winner[e] = pair_winner[e] && (!pair_ok[j] || load_before[e][j]);
        end
      end
    end
  end

  assign single_engine = {single_winner[3] | single_winner[2], single_winner[3] | single_winner[1]};
  assign pair_engine = {pair_winner[3] | pair_winner[2], pair_winner[3] | pair_winner[1]};

  // Register the search and both choices for C4
  always_ff @(posedge clk) begin
    hit_valid <= lookup_any;
    hit_engine <= lookup_engine;
    hit_slot <= lookup_slot;
    single_valid_q <= |single_ok;
    single_engine_q <= single_engine;
    single_slot_q <= single_slot[single_engine];
    pair_valid_q <= |pair_ok;
    pair_engine_q <= pair_engine;
    pair_slot_q <= {pair_index[pair_engine], 1'b0};
  end

  // Take the choice that the session's key size needs
  assign choose_valid = two_slot ? pair_valid_q : single_valid_q;
  assign choose_engine = two_slot ? pair_engine_q : single_engine_q;
  assign choose_slot = two_slot ? pair_slot_q : single_slot_q;

  // Decode the slot updates
  // A configuration load clears every slot, because the resident keys were expanded by the key programs that the
  // load may replace. Dispatch is idle then, so no slot is busy or being assigned.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic in_engine;
      logic named;
      logic partner;
      in_engine = accept_valid && (accept_engine == 2'(i / 8));
      named = in_engine && (accept_slot == 3'(i % 8));
      partner = in_engine && ((accept_slot ^ 3'd1) == 3'(i % 8));
      assign_slot[i] = accept_new && (named || (accept_two_slot && partner));
      partner_clear[i] = accept_new && !accept_two_slot && partner && slot_pair[i];
      context_clear[i] = (clear_valid && head_hit[i]) || clear_all;
      touch[i] = named || (accept_two_slot && partner);
      make_oldest[i] = partner_clear[i] || context_clear[i];
      count_up[i] = (named && accept_count) || (set_aside_q && ({set_aside_engine, set_aside_slot} == 5'(i)));
      count_down[i] = release_valid && ({release_engine, release_slot} == 5'(i));
    end
  end

  // Update the slot table
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= '0;
      slot_pair <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (assign_slot[i]) begin
          slot_valid[i] <= 1'b1;
          slot_pair[i] <= accept_two_slot;
        end else if (make_oldest[i]) begin
          slot_valid[i] <= 1'b0;
          slot_pair[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (assign_slot[i]) begin
        slot_session[i] <= accept_session;
      end
    end
  end

  // Count blocks for each slot and engine
  // Both outcomes are formed from the registers, so the late C4 acceptance only
  // selects between them.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int i = 0; i < SLOTS; i++) begin
        slot_count[i] <= 6'd0;
      end
      for (int e = 0; e < 4; e++) begin
        engine_load[e] <= 6'd0;
      end
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (count_up[i] && !count_down[i]) begin
          slot_count[i] <= slot_count[i] + 6'd1;
        end else if (count_down[i] && !count_up[i]) begin
          slot_count[i] <= slot_count[i] - 6'd1;
        end
      end
      for (int e = 0; e < 4; e++) begin
        logic [5:0] settled;
        settled = engine_load[e]
                  + {5'd0, set_aside_q && (set_aside_engine == 2'(e))}
                  - {5'd0, release_valid && (release_engine == 2'(e))};
        if (accept_valid && accept_count && (accept_engine == 2'(e))) begin
          engine_load[e] <= settled + 6'd1;
        end else begin
          engine_load[e] <= settled;
        end
      end
    end
  end

  assign idle = (engine_load[0] == 6'd0) && (engine_load[1] == 6'd0)
                && (engine_load[2] == 6'd0) && (engine_load[3] == 6'd0);

  // Expand the stored half of the use order
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      for (int k = 0; k < 8; k++) begin
        for (int j = 0; j < 8; j++) begin
          if (k < j) begin
            order[e][k][j] = older[e][order_bit(k, j)];
          end else if (k > j) begin
            order[e][k][j] = !older[e][order_bit(j, k)];
          end else begin
            order[e][k][j] = 1'b0;
          end
        end
      end
    end
  end

  // Keep the use order of each engine's slots
  // A touched slot becomes the newest and a cleared slot the oldest, so a free
  // slot is always older than every resident one.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      for (int k = 0; k < 8; k++) begin
        for (int j = k + 1; j < 8; j++) begin
          if (!reset_n) begin
            older[e][order_bit(k, j)] <= 1'b1;
          end else if (touch[8*e+k] && touch[8*e+j]) begin
            older[e][order_bit(k, j)] <= 1'b1;
          end else if (touch[8*e+k]) begin
            older[e][order_bit(k, j)] <= 1'b0;
          end else if (touch[8*e+j]) begin
            older[e][order_bit(k, j)] <= 1'b1;
          end else if (make_oldest[8*e+k] && !make_oldest[8*e+j]) begin
            older[e][order_bit(k, j)] <= 1'b1;
          end else if (make_oldest[8*e+j] && !make_oldest[8*e+k]) begin
            older[e][order_bit(k, j)] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
