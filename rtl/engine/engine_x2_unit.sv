// Second execute stage word operations
module engine_x2_unit
  import engine_pkg::*;
(
  input  logic [31:0] value,
  input  logic [3:0]  operation,
  input  logic [31:0] immediate,
  output logic [31:0] result
);

  // Rotate a word left
  function automatic logic [31:0] rotate(input logic [31:0] word, input int amount);
    rotate = (word << amount) | (word >> (32 - amount));
  endfunction

  logic [31:0] mixed;
  logic [31:0] rotated;
  logic [31:0] multiplied;
  logic [7:0]  y1;
  logic [7:0]  y2;
  logic [7:0]  y3;
  logic [7:0]  y4;

  engine_mix_columns u_mix (
    .column  (value),
    .inverse (operation == X2_INVMIXCOL || operation == X2_XINVMIXCOL),
    .result  (mixed)
  );

  // Multiply each lane by its immediate byte
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    engine_gf_multiply u_multiply (
      .value   (value[31 - 8 * lane -: 8]),
      .factor  (immediate[31 - 8 * lane -: 8]),
      .product (multiplied[31 - 8 * lane -: 8])
    );
  end

  assign rotated = (value << immediate[4:0]) | (value >> (6'd32 - {1'b0, immediate[4:0]}));

  // Name the Camellia bytes as the Camellia specification does
  assign {y1, y2, y3, y4} = value;

  // Select the operation
  always_comb begin
    case (operation)
      X2_MIXCOL: result = mixed;
      X2_INVMIXCOL: result = mixed;
      X2_XINVMIXCOL: result = mixed;
      X2_SM4_L: result = value ^ rotate(value, 2) ^ rotate(value, 10) ^ rotate(value, 18) ^ rotate(value, 24);
      X2_SM4_LKEY: result = value ^ rotate(value, 13) ^ rotate(value, 23);
      X2_ROTL: result = rotated;
      X2_GFMUL: result = multiplied;
      X2_CAM_LL: result = {y1 ^ y3 ^ y4, y1 ^ y2 ^ y4, y1 ^ y2 ^ y3, y2 ^ y3 ^ y4};
      X2_CAM_LR: result = {y2 ^ y3 ^ y4, y1 ^ y3 ^ y4, y1 ^ y2 ^ y4, y1 ^ y2 ^ y3};
      X2_CAM_RL: result = {y1 ^ y2, y2 ^ y3, y3 ^ y4, y1 ^ y4};
      default: result = value;
    endcase
  end

endmodule
