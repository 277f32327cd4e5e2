// First execute stage word operations
module engine_x1_unit
  import engine_pkg::*;
(
  input  logic [31:0]                   a,
  input  logic [31:0]                   b,
  input  logic [47:0]                   subkey,
  input  logic [3:0]                    operation,
  input  logic [4:0]                    amount,
  input  logic [3:0][SBOX_IN_MAPS-1:0]  in_select,
  input  logic [3:0][SBOX_OUT_MAPS-1:0] out_select,
  output logic [31:0]                   result
);

  logic [31:0] substituted;
  logic [31:0] feistel;
  logic [31:0] rotated;
  logic [31:0] sums;

  // Substitute A xor B in every lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    engine_sbox u_sbox (
      .value      (a[31 - 8 * lane -: 8] ^ b[31 - 8 * lane -: 8]),
      .in_select  (in_select[lane]),
      .out_select (out_select[lane]),
      .result     (substituted[31 - 8 * lane -: 8])
    );

    assign sums[31 - 8 * lane -: 8] = a[31 - 8 * lane -: 8] + b[31 - 8 * lane -: 8];
  end

  engine_des_function u_des (
    .half   (a),
    .subkey (subkey),
    .result (feistel)
  );

  assign rotated = (a << amount) | (a >> (6'd32 - {1'b0, amount}));

  // Select the operation
  always_comb begin
    case (operation)
      X1_XOR: result = a ^ b;
      X1_AND: result = a & b;
      X1_OR: result = a | b;
      X1_ANDNOT: result = a & ~b;
      X1_ADD: result = sums;
      X1_ROTL: result = rotated;
      X1_DESF: result = feistel;
      X1_SBOX_AES: result = substituted;
      X1_SBOX_AESINV: result = substituted;
      X1_SBOX_SM4: result = substituted;
      X1_SBOX_CAML: result = substituted;
      X1_SBOX_CAMR: result = substituted;
      default: result = a;
    endcase
  end

endmodule
