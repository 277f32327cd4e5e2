// Engine output and response port
module engine_response
  import engine_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // Write-back
  input  logic                      wb_valid,
  input  logic                      wb_thread,
  input  logic                      wb_first,
  input  logic                      wb_done,
  input  logic                      wb_is_key,
  input  logic [3:0]                wb_out_mask,
  input  logic [127:0]              wb_value,

  // Block contexts
  input  logic [1:0][127:0]         operand,
  input  logic [1:0][7:0]           retire_session,
  input  logic [1:0][2:0]           retire_slot,
  input  logic [1:0]                retire_last,
  input  logic [1:0]                retire_has_operand,
  input  logic [1:0]                retire_chain_out,
  input  logic [1:0]                retire_chain_extra,
  input  logic [1:0]                retire_narrow,

  // Response space
  input  logic                      reserve_one,
  input  logic                      reserve_two,
  output logic                      space_one,
  output logic                      space_two,

  // Response port
  input  logic                      credit_in,
  output logic                      rsp_valid,
  output logic [127:0]              rsp_data,
  output logic [RSP_CTRL_WIDTH-1:0] rsp_ctrl
);

  localparam int DEPTH = 3;
  localparam int INDEXES = 4;
  localparam int BEAT = 128 + RSP_CTRL_WIDTH;
  localparam int MERGE_ENTRIES = 6;

  // Step a queue pointer
  function automatic logic [1:0] next_index(input logic [1:0] index);
    next_index = (index == 2'(DEPTH - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  logic [1:0][3:0]             out_write;
  logic [1:0][3:0]             out_clk;
  logic [1:0][127:0]           out_register;
  logic [127:0]                out_next;
  logic                        block_done;
  logic                        extra;
  logic [127:0]                result_mask;
  logic [127:0]                result;
  logic [BEAT-1:0]             first_beat;
  logic [BEAT-1:0]             second_beat;
  logic [INDEXES-1:0][BEAT-1:0] queue;
  logic [DEPTH-1:0]            queue_write;
  logic [DEPTH-1:0]            queue_clk;
  logic [DEPTH-1:0]            queue_second;
  logic [1:0]                  head;
  logic [1:0]                  tail;
  logic [1:0]                  count;
  logic                        queue_empty;
  logic                        push_first;
  logic                        push_second;
  logic [1:0]                  second_index;
  logic                        port_load;
  logic [BEAT-1:0]             port_beat;
  logic [2:0]                  credits;
  logic [2:0]                  committed;
  logic [2:0]                  reserved;

  // Write the output words of each thread, the first word of a block clearing the rest
  for (genvar t = 0; t < 2; t++) begin : g_thread
    for (genvar k = 0; k < 4; k++) begin : g_word
      assign out_write[t][k] = wb_valid && wb_thread == 1'(t) && (wb_out_mask[k] || wb_first);

      clock_gate u_gate (
        .clk          (clk),
        .enable       (out_write[t][k]),
        .test_enable  (scan_en),
        .reset_active (1'b0),
        .gated_clk    (out_clk[t][k])
      );

      logic [31:0] stored;

      always_ff @(posedge out_clk[t][k]) begin
        stored <= wb_value[32 * k +: 32] & {32{wb_out_mask[k]}};
      end

      assign out_register[t][32 * k +: 32] = stored;
    end
  end

  // Take the output register after this cycle's write, since DONE acts after its own write
  for (genvar k = 0; k < 4; k++) begin : g_next
    assign out_next[32 * k +: 32] = wb_out_mask[k] ? wb_value[32 * k +: 32] : (out_register[wb_thread][32 * k +: 32] & {32{!wb_first}});
  end

  // Form the response beats of a block
  assign block_done = wb_valid && wb_done && !wb_is_key;
  assign extra = retire_chain_extra[wb_thread];

  // Return bits [127:64] of a triple-DES result as zero, whatever the operand beat holds there
  assign result_mask = {{64{!retire_narrow[wb_thread]}}, 64'hffff_ffff_ffff_ffff};
  assign result = out_next & result_mask;
  assign first_beat[127:0] = result ^ (operand[wb_thread] & {128{retire_has_operand[wb_thread]}} & result_mask);
  assign first_beat[128 + RSP_SESSION_LSB +: 8] = retire_session[wb_thread];
  assign first_beat[128 + RSP_SLOT_LSB +: 3] = retire_slot[wb_thread];
  assign first_beat[128 + RSP_EGRESS] = 1'b1;
  assign first_beat[128 + RSP_CHAIN] = retire_chain_out[wb_thread] && !extra;
  assign first_beat[128 + RSP_FINAL] = !extra;
  assign first_beat[128 + RSP_LAST] = retire_last[wb_thread];

  // Return the raw output as a chaining-only beat
  assign second_beat[127:0] = result;
  assign second_beat[128 + RSP_SESSION_LSB +: 8] = retire_session[wb_thread];
  assign second_beat[128 + RSP_SLOT_LSB +: 3] = retire_slot[wb_thread];
  assign second_beat[128 + RSP_EGRESS] = 1'b0;
  assign second_beat[128 + RSP_CHAIN] = 1'b1;
  assign second_beat[128 + RSP_FINAL] = 1'b1;
  assign second_beat[128 + RSP_LAST] = retire_last[wb_thread];

  // Send the queue head first, else the new first beat directly
  assign queue_empty = count == 2'd0;
  assign port_load = !queue_empty || block_done;
  assign port_beat = queue_empty ? first_beat : queue[head];
  assign push_first = block_done && !queue_empty;
  assign push_second = block_done && extra;
  assign second_index = push_first ? next_index(tail) : tail;

  // Queue the beats that the port cannot take this cycle
  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    assign queue_second[i] = push_second && second_index == 2'(i);
    assign queue_write[i] = (push_first && tail == 2'(i)) || queue_second[i];

    clock_gate u_gate (
      .clk          (clk),
      .enable       (queue_write[i]),
      .test_enable  (scan_en),
      .reset_active (1'b0),
      .gated_clk    (queue_clk[i])
    );

    logic [BEAT-1:0] stored;

    always_ff @(posedge queue_clk[i]) begin
      stored <= queue_second[i] ? second_beat : first_beat;
    end

    assign queue[i] = stored;
  end

  // Fill the unused entry number, so that every 2-bit read has a defined value
  assign queue[INDEXES-1] = '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (!queue_empty) begin
        head <= next_index(head);
      end
      if (push_first && push_second) begin
        tail <= next_index(next_index(tail));
      end else if (push_first || push_second) begin
        tail <= next_index(tail);
      end
      count <= count + 2'(push_first) + 2'(push_second) - 2'(!queue_empty);
    end
  end

  // Drive the response port from its register
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      rsp_ctrl <= '0;
    end else begin
      rsp_valid <= port_load;
      if (port_load) begin
        rsp_ctrl <= port_beat[BEAT-1 -: RSP_CTRL_WIDTH];
      end
    end
  end

  // Load the data every cycle, since it means nothing without rsp_valid
  always_ff @(posedge clk) begin
    rsp_data <= port_beat[127:0];
  end

  // Count merge-buffer credits and the beats already promised to started blocks
  // A block reserves its beats when it starts, so a DONE never waits for a credit and the queue never overflows.
  assign reserved = 3'(reserve_one) + 3'(reserve_two) * 3'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= '0;
      committed <= '0;
    end else begin
      credits <= credits + 3'(credit_in) - 3'(port_load);
      committed <= committed + reserved - 3'(port_load);
    end
  end

  assign space_one = credits - committed >= 3'd1 && committed <= 3'(MERGE_ENTRIES - 1);
  assign space_two = credits - committed >= 3'd2 && committed <= 3'(MERGE_ENTRIES - 2);

endmodule
