// Issue register of formed beats
module dispatch_issue_stage
  import dispatch_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         load,
  input  logic [3:0]                   load_beats,
  input  logic [1:0]                   load_engine,
  input  logic [7:0]                   load_session,
  input  logic [2:0]                   load_slot,
  input  logic [2:0]                   load_cipher,
  input  logic                         load_decrypt,
  input  logic                         load_has_operand,
  input  logic                         load_key_follows,
  input  logic                         load_chain_out,
  input  logic                         load_chain_extra,
  input  logic                         load_last,
  input  logic [127:0]                 load_input,
  input  logic [127:0]                 load_operand,
  input  logic [127:0]                 load_key_low,
  input  logic [127:0]                 load_key_high,
  output logic                         beat_valid,
  output logic [1:0]                   beat_engine,
  output logic [127:0]                 beat_data,
  output logic [BEAT_CONTROL_BITS-1:0] beat_ctrl,
  output logic [2:0]                   remaining
);

  logic [3:0]   beats;
  logic [3:0]   current;
  logic [1:0]   engine;
  logic [7:0]   session;
  logic [2:0]   slot;
  logic [2:0]   cipher;
  logic         decrypt;
  logic         has_operand;
  logic         key_follows;
  logic         chain_out;
  logic         chain_extra;
  logic         last;
  logic [127:0] input_data;
  logic [127:0] operand_data;
  logic [127:0] key_low;
  logic [127:0] key_high;
  logic         is_block;
  logic [1:0]   kind;

  // Beats leave one a cycle in the order block, operand, key low, key high.
  // One leaves every cycle, to the request register or to the queue, so a new
  // block may load while the last beat of the previous one leaves. A block that
  // C4 does not accept loads with no beats.

  // Hold the block's beats and control
  always_ff @(posedge clk) begin
    if (load) begin
      engine <= load_engine;
      session <= load_session;
      slot <= load_slot;
      cipher <= load_cipher;
      decrypt <= load_decrypt;
      has_operand <= load_has_operand;
      key_follows <= load_key_follows;
      chain_out <= load_chain_out;
      chain_extra <= load_chain_extra;
      last <= load_last;
      input_data <= load_input;
      operand_data <= load_operand;
      key_low <= load_key_low;
      key_high <= load_key_high;
    end
  end

  // Pick the first remaining beat
  assign current = beats & ~(beats - 4'd1);
  assign beat_valid = (beats != 4'd0);
  assign is_block = current[0];
  always_comb begin
    if (current[3]) begin
      kind = BEAT_KEY_HIGH;
    end else if (current[2]) begin
      kind = BEAT_KEY_LOW;
    end else if (current[1]) begin
      kind = BEAT_OPERAND;
    end else begin
      kind = BEAT_BLOCK;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beats <= 4'd0;
    end else if (load) begin
      beats <= load_beats;
    end else begin
      beats <= beats & ~current;
    end
  end

  assign remaining = 3'(beats[0]) + 3'(beats[1]) + 3'(beats[2]) + 3'(beats[3]);

  // Drive the current beat
  always_comb begin
    beat_data = ({128{current[0]}} & input_data)
                | ({128{current[1]}} & operand_data)
                | ({128{current[2]}} & key_low)
                | ({128{current[3]}} & key_high);
  end

  assign beat_engine = engine;

  always_comb begin
    beat_ctrl = '0;
    beat_ctrl[BEAT_KIND +: 2] = kind;
    beat_ctrl[BEAT_SESSION +: 8] = session;
    beat_ctrl[BEAT_SLOT +: 3] = slot;
    beat_ctrl[BEAT_CIPHER +: 3] = cipher;
    beat_ctrl[BEAT_DECRYPT] = decrypt;
    beat_ctrl[BEAT_HAS_OPERAND] = is_block && has_operand;
    beat_ctrl[BEAT_KEY_FOLLOWS] = is_block && key_follows;
    beat_ctrl[BEAT_CHAIN_OUT] = is_block && chain_out;
    beat_ctrl[BEAT_CHAIN_EXTRA] = is_block && chain_extra;
    beat_ctrl[BEAT_LAST] = is_block && last;
  end

endmodule
