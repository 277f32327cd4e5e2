// Engine input beats by chaining mode
module dispatch_beat_former (
  input  logic [31:0]  mode_word,
  input  logic [127:0] block,
  input  logic [127:0] chain,
  output logic [2:0]   cipher,
  output logic         engine_decrypt,
  output logic         two_slot,
  output logic         chained,
  output logic         has_operand,
  output logic         chain_out,
  output logic         chain_extra,
  output logic [127:0] input_data,
  output logic [127:0] operand_data,
  output logic         update_valid,
  output logic [127:0] update_value
);

  logic         decrypt;
  logic         is_cbc;
  logic         is_cfb;
  logic         is_ofb;
  logic         is_ctr;
  logic         ctr32;
  logic         feedback;
  logic [64:0]  counter_low;
  logic         counter_carry;
  logic [63:0]  counter_high;
  logic [31:0]  counter_middle;
  logic [127:0] counter_next;

  // Decode the mode word
  // Reserved mode values run as ECB.
  assign cipher = mode_word[2:0];
  assign decrypt = mode_word[8];
  assign is_cbc = (mode_word[6:4] == 3'd1);
  assign is_cfb = (mode_word[6:4] == 3'd2);
  assign is_ofb = (mode_word[6:4] == 3'd3);
  assign is_ctr = (mode_word[6:4] == 3'd4);
  assign ctr32 = mode_word[9];
  assign two_slot = (cipher == 3'd4) || (cipher == 3'd5);

  // Run the forward cipher in the feedback modes
  // CFB, OFB and CTR encrypt the chaining value in both directions, so the
  // engine's direction bit is set only for ECB and CBC decryption.
  assign feedback = is_cfb || is_ofb || is_ctr;
  assign engine_decrypt = decrypt && !feedback;

  // Select the beat flags
  assign has_operand = (is_cbc && decrypt) || feedback;
  assign chain_out = (is_cbc || is_cfb) && !decrypt;
  assign chain_extra = is_ofb;
  assign chained = chain_out || chain_extra;

  // Form the input and operand beats
  always_comb begin
    if (feedback) begin
      input_data = chain;
    end else if (is_cbc && !decrypt) begin
      input_data = block ^ chain;
    end else begin
      input_data = block;
    end
  end

  assign operand_data = is_cbc ? chain : block;

  // Step the counter
  // A triple-DES counter wraps in its low 64 bits, and a 32-bit counter in
  // its low 32 bits for every cipher.
  assign counter_low = {1'b0, chain[63:0]} + 65'd1;
  assign counter_carry = counter_low[64] && (cipher != 3'd5) && !ctr32;
  assign counter_high = chain[127:64] + {63'd0, counter_carry};
  assign counter_middle = ctr32 ? chain[63:32] : counter_low[63:32];
  assign counter_next = {counter_high, counter_middle, counter_low[31:0]};

  // Update the chaining value of the decrypting feedback modes and CTR
  assign update_valid = ((is_cbc || is_cfb) && decrypt) || is_ctr;
  assign update_value = is_ctr ? counter_next : block;

endmodule
