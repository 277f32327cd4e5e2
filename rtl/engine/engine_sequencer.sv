// Engine sequencer
module engine_sequencer
  import engine_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  // Beats arriving from the input register
  input  logic                      in_valid,
  input  logic [REQ_CTRL_WIDTH-1:0] in_ctrl,

  // Input buffer heads
  input  logic                      block_valid,
  input  logic                      block_second,
  input  logic [REQ_CTRL_WIDTH-1:0] block_ctrl,
  input  logic                      key_valid,
  input  logic                      key_second,
  input  logic [REQ_CTRL_WIDTH-1:0] key_ctrl,
  input  logic [127:0]              head_data,
  output logic                      read_key,
  output logic                      pop_block,
  output logic                      pop_key,

  // Microcode store
  output logic                      ucode_ce,
  output logic                      ucode_we,
  output logic [7:0]                ucode_address,
  output logic [127:0]              ucode_wdata,
  input  logic [127:0]              ucode_rdata,

  // Pattern store writes
  output logic [3:0]                pattern_write,
  output logic [5:0]                pattern_write_address,
  output logic [255:0]              pattern_wdata,

  // Response space
  input  logic                      space_one,
  input  logic                      space_two,
  output logic                      reserve_one,
  output logic                      reserve_two,

  // Pipeline state
  input  logic                      pipeline_busy,
  input  logic [1:0]                done_in_flight,
  input  logic                      wb_done,
  input  logic                      wb_is_key,

  // Word in decode
  output logic                      d_valid,
  output logic                      d_thread,
  output logic                      d_first,
  output logic                      d_is_key,
  output logic [5:0]                d_rk_base,
  output logic                      d_swap,
  output logic [2:0]                d_slot,

  // Block contexts
  output logic [1:0][127:0]         input_block,
  output logic [1:0][127:0]         operand,
  output logic [1:0][7:0]           retire_session,
  output logic [1:0][2:0]           retire_slot,
  output logic [1:0]                retire_last,
  output logic [1:0]                retire_has_operand,
  output logic [1:0]                retire_chain_out,
  output logic [1:0]                retire_chain_extra,
  output logic [1:0]                retire_narrow
);

  // Thread state
  logic [1:0]       active;
  logic [1:0][7:0]  pc;
  logic [1:0][1:0]  wait_count;
  logic [1:0][4:0]  loop_counter;
  logic [1:0][5:0]  rk_base;
  logic [1:0]       swap;
  logic             older;
  logic [1:0][2:0]  slot;
  logic [1:0][7:0]  session;
  logic [1:0]       last;
  logic [1:0]       has_operand;
  logic [1:0]       chain_out;
  logic [1:0]       chain_extra;
  logic [1:0]       narrow;

  // Start and key load sequences
  logic             block_load;
  logic             block_load_thread;
  logic             operand_load;
  logic             key_running;
  logic [1:0]       key_load;
  logic [2:0]       key_slot;
  logic [2:0]       key_cipher;
  logic [3:0]       key_entry;
  logic [7:0]       slot_ready;
  logic [127:0]     pattern_half;

  // Configuration write register
  logic             ucode_write;
  logic [7:0]       ucode_write_address;
  logic [127:0]     config_data;

  // Fetch register
  logic [7:0]       d_address;

  // Word fields that the sequencer acts on
  logic [1:0]       word_gap;
  logic [1:0]       word_seq;
  logic [7:0]       word_target;
  logic [4:0]       word_loop_count;
  logic [5:0]       word_rk_inc;
  logic             word_swap;
  logic             word_done;
  logic             loop_falls_through;
  logic [7:0]       next_pc;

  // Issue
  logic [1:0]       in_decode;
  logic [1:0]       ready;
  logic [1:0]       free;
  logic             running_issue;
  logic             running_thread;
  logic             block_start;
  logic             key_start;
  logic             start;
  logic             start_thread;
  logic [7:0]       start_address;
  logic             issue_valid;
  logic             issue_thread;
  logic [7:0]       issue_address;
  logic             head_ready;
  logic             head_space;
  logic             config_idle;
  logic             config_apply;
  logic [2:0]       config_kind;
  logic             key_allowed;
  logic [1:0]       retiring;

  // Qualify the word fields, since the store gives no word in a cycle without a fetch
  assign word_gap = ucode_rdata[GAP_LSB +: GAP_WIDTH] & {GAP_WIDTH{d_valid}};
  assign word_seq = ucode_rdata[SEQ_LSB +: SEQ_WIDTH] & {SEQ_WIDTH{d_valid}};
  assign word_target = ucode_rdata[TARGET_LSB +: TARGET_WIDTH];
  assign word_loop_count = ucode_rdata[LOOP_COUNT_LSB +: LOOP_COUNT_WIDTH];
  assign word_rk_inc = {ucode_rdata[RK_INC_LSB + RK_INC_WIDTH - 1], ucode_rdata[RK_INC_LSB +: RK_INC_WIDTH]};
  assign word_swap = ucode_rdata[SWAP_LSB];
  assign word_done = word_seq == SEQ_DONE;

  // Decide the LOOP from the counter before this word's update
  assign loop_falls_through = word_seq == SEQ_LOOP && loop_counter[d_thread] == 5'd1;

  // Form the next address from the word on the store output
  // This path runs from the store output back to its address pins in one cycle.
  assign next_pc = (word_seq == SEQ_JUMP || (word_seq == SEQ_LOOP && !loop_falls_through)) ? word_target : d_address + 8'd1;

  // Find the threads that can issue
  for (genvar t = 0; t < 2; t++) begin : g_ready
    assign in_decode[t] = d_valid && d_thread == 1'(t);
    assign ready[t] = in_decode[t] ? (word_gap == 2'd0 && !word_done) : (active[t] && wait_count[t] == 2'd0);
    assign free[t] = !active[t] || (in_decode[t] && word_done);
  end

  // Prefer the thread whose block started earlier
  assign running_issue = ready[0] || ready[1];
  assign running_thread = ready[older] ? older : !older;

  // Check the head block
  assign config_kind = key_ctrl[REQ_KIND_LSB +: 3];
  assign head_ready = slot_ready[block_ctrl[REQ_SLOT_LSB +: 3]];
  assign head_space = block_ctrl[REQ_CHAIN_EXTRA] ? space_two : space_one;

  // Start a block unless a whole key or a configuration beat is pending
  // A key whose second beat has not arrived does not stop blocks, since that beat may be waiting for an entry that only a block start frees.
  assign config_idle = !(key_valid && (config_kind != KIND_KEY || key_second)) && !key_running && key_load == 2'd0;
  assign block_start = block_valid && head_ready && (!block_ctrl[REQ_HAS_OPERAND] || block_second) && head_space && config_idle && !block_load && !operand_load && (free[0] || free[1]) && !running_issue && !ucode_write;
  assign key_start = key_load == 2'd2;
  assign start = block_start || key_start;
  assign start_thread = key_start ? 1'b0 : !free[0];
  assign start_address = key_start ? {3'd0, 1'b1, key_entry} : {3'd0, 1'b0, block_ctrl[REQ_ENTRY_LSB +: 4]};

  // Issue one word a cycle
  assign issue_valid = running_issue || start;
  assign issue_thread = running_issue ? running_thread : start_thread;

  always_comb begin
    if (!running_issue) begin
      issue_address = start_address;
    end else if (in_decode[running_thread]) begin
      issue_address = next_pc;
    end else begin
      issue_address = pc[running_thread];
    end
  end

  // Apply configuration beats only while the engine is idle
  assign config_apply = key_valid && (config_kind == KIND_UCODE || config_kind == KIND_PATTERN) && active == 2'b00 && !pipeline_busy && !d_valid && !key_running && key_load == 2'd0 && !block_load && !operand_load;

  // Register each configuration write for one cycle
  // The stores stand across the die from the input buffer, so a write reaches its store one cycle after its beat
  // is applied. A block start waits out a microcode write, since its fetch would meet the write at the store's port.
  always_ff @(posedge clk) begin
    if (reset) begin
      ucode_write <= 1'b0;
      pattern_write <= '0;
    end else begin
      ucode_write <= config_apply && config_kind == KIND_UCODE;
      for (int m = 0; m < 4; m++) begin
        pattern_write[m] <= config_apply && config_kind == KIND_PATTERN && key_ctrl[REQ_INDEX_LSB] && key_ctrl[REQ_INDEX_LSB + 1 +: 2] == 2'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (config_apply) begin
      config_data <= head_data;
      ucode_write_address <= key_ctrl[REQ_INDEX_LSB +: 8];
      pattern_write_address <= key_ctrl[REQ_INDEX_LSB + 3 +: 6];
    end
  end

  // Drive the microcode store
  assign ucode_ce = issue_valid || ucode_write;
  assign ucode_we = ucode_write;
  assign ucode_address = ucode_write ? ucode_write_address : issue_address;
  assign ucode_wdata = config_data;

  // Write a pattern word when its second half arrives
  assign pattern_wdata = {config_data, pattern_half};

  always_ff @(posedge clk) begin
    if (config_apply && config_kind == KIND_PATTERN && !key_ctrl[REQ_INDEX_LSB]) begin
      pattern_half <= head_data;
    end
  end

  // Find the threads whose last DONE has not reached WB
  assign retiring = done_in_flight | (in_decode & {2{word_done}});

  // Consume the buffer heads
  assign read_key = !block_load && !operand_load;
  assign pop_block = block_load || (operand_load && !retiring[block_load_thread]);
  assign key_allowed = active == 2'b00 && !pipeline_busy && !d_valid && !key_running && !block_load && !operand_load;
  assign pop_key = key_load == 2'd1 || (key_load == 2'd0 && key_valid && key_second && config_kind == KIND_KEY && key_allowed) || config_apply;

  // Reserve response space at the start of a block
  assign reserve_one = block_start && !block_ctrl[REQ_CHAIN_EXTRA];
  assign reserve_two = block_start && block_ctrl[REQ_CHAIN_EXTRA];

  // Fetch register
  always_ff @(posedge clk) begin
    if (reset) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    d_thread <= issue_thread;
    d_first <= !running_issue;
    d_address <= issue_address;
  end

  // Update the thread state
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= '0;
      older <= 1'b0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (start && start_thread == 1'(t)) begin
          active[t] <= 1'b1;
        end else if (in_decode[t] && word_done) begin
          active[t] <= 1'b0;
        end
      end
      if (start) begin
        older <= !start_thread;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      if (start && start_thread == 1'(t)) begin
        wait_count[t] <= 2'd0;
        loop_counter[t] <= 5'd0;
        rk_base[t] <= 6'd0;
        swap[t] <= 1'b0;
      end else if (in_decode[t]) begin
        pc[t] <= next_pc;
        wait_count[t] <= (word_gap == 2'd0) ? 2'd0 : word_gap - 2'd1;
        if (word_loop_count != 5'd0) begin
          loop_counter[t] <= word_loop_count;
        end else if (word_seq == SEQ_LOOP) begin
          loop_counter[t] <= loop_counter[t] - 5'd1;
        end
        if (!loop_falls_through) begin
          rk_base[t] <= rk_base[t] + word_rk_inc;
          swap[t] <= swap[t] ^ word_swap;
        end
      end else if (wait_count[t] != 2'd0) begin
        wait_count[t] <= wait_count[t] - 2'd1;
      end
    end
  end

  // Load the block context of a new block
  always_ff @(posedge clk) begin
    if (block_start) begin
      slot[start_thread] <= block_ctrl[REQ_SLOT_LSB +: 3];
      session[start_thread] <= block_ctrl[REQ_SESSION_LSB +: 8];
      last[start_thread] <= block_ctrl[REQ_LAST];
      has_operand[start_thread] <= block_ctrl[REQ_HAS_OPERAND];
      chain_out[start_thread] <= block_ctrl[REQ_CHAIN_OUT];
      chain_extra[start_thread] <= block_ctrl[REQ_CHAIN_EXTRA];
      narrow[start_thread] <= block_ctrl[REQ_CIPHER_LSB +: 3] == CIPHER_TDES;
    end else if (key_start) begin
      slot[0] <= key_slot;
    end
  end

  // Copy the input block a cycle after the start, when the previous DONE has read the old one
  always_ff @(posedge clk) begin
    if (reset) begin
      block_load <= 1'b0;
      operand_load <= 1'b0;
    end else begin
      block_load <= block_start;
      if (block_load && has_operand[block_load_thread]) begin
        operand_load <= 1'b1;
      end else if (pop_block) begin
        operand_load <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      block_load_thread <= start_thread;
    end
  end

  // Keep the operand of the previous block until its DONE reaches WB
  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      if ((block_load && block_load_thread == 1'(t)) || (key_load == 2'd0 && pop_key && !config_apply && t == 0)) begin
        input_block[t] <= head_data;
      end
      if ((operand_load && pop_block && block_load_thread == 1'(t)) || (key_load == 2'd1 && t == 0)) begin
        operand[t] <= head_data;
      end
    end
  end

  // Load a key's two beats, then start its program on thread 0
  always_ff @(posedge clk) begin
    if (reset) begin
      key_load <= 2'd0;
      key_running <= 1'b0;
    end else begin
      if (key_load == 2'd0 && pop_key && !config_apply) begin
        key_load <= 2'd1;
      end else if (key_load == 2'd1) begin
        key_load <= 2'd2;
      end else if (key_start) begin
        key_load <= 2'd0;
      end
      if (key_start) begin
        key_running <= 1'b1;
      end else if (wb_done && wb_is_key) begin
        key_running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (key_load == 2'd0 && pop_key && !config_apply) begin
      key_slot <= key_ctrl[REQ_SLOT_LSB +: 3];
      key_cipher <= key_ctrl[REQ_CIPHER_LSB +: 3];
    end
    if (key_load == 2'd1) begin
      key_entry <= key_ctrl[REQ_ENTRY_LSB +: 4];
    end
  end

  // Clear a slot on a block whose key follows, and set it when its key program ends
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_ready <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (in_valid && in_ctrl[REQ_KIND_LSB +: 3] == KIND_BLOCK && in_ctrl[REQ_KEY_FOLLOWS] && key_slot_match(in_ctrl[REQ_SLOT_LSB +: 3], in_ctrl[REQ_CIPHER_LSB +: 3], s)) begin
          slot_ready[s] <= 1'b0;
        end else if (wb_done && wb_is_key && key_slot_match(key_slot, key_cipher, s)) begin
          slot_ready[s] <= 1'b1;
        end
      end
    end
  end

  // Match a slot against a key slot, both slots of a pair for a two-slot cipher
  function automatic logic key_slot_match(input logic [2:0] key_slot_number, input logic [2:0] cipher, input int s);
    if (cipher == CIPHER_CAMELLIA256 || cipher == CIPHER_TDES) begin
      key_slot_match = key_slot_number[2:1] == 2'(s >> 1);
    end else begin
      key_slot_match = key_slot_number == 3'(s);
    end
  endfunction

  // Keep the response fields of a block from its DONE until WB
  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      if (in_decode[t] && word_done) begin
        retire_session[t] <= session[t];
        retire_slot[t] <= slot[t];
        retire_last[t] <= last[t];
        retire_has_operand[t] <= has_operand[t];
        retire_chain_out[t] <= chain_out[t];
        retire_chain_extra[t] <= chain_extra[t];
        retire_narrow[t] <= narrow[t];
      end
    end
  end

  // Give decode the state of its thread
  assign d_is_key = key_running && d_thread == 1'b0;
  assign d_rk_base = rk_base[d_thread];
  assign d_swap = swap[d_thread];
  assign d_slot = slot[d_thread];

endmodule
