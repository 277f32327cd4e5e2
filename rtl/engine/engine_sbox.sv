// Lane S-box
module engine_sbox
  import engine_pkg::*;
(
  input  logic [7:0]               value,
  input  logic [SBOX_IN_MAPS-1:0]  in_select,
  input  logic [SBOX_OUT_MAPS-1:0] out_select,
  output logic [7:0]               result
);

  // Affine maps around the inverter, from the S-box derivation script
  localparam logic [7:0][7:0] AES_IN_ROWS = '{8'ha0, 8'hac, 8'hd2, 8'h70, 8'h18, 8'hfc, 8'h04, 8'ha1};
  localparam logic [7:0] AES_IN_CONST = 8'h00;
  localparam logic [7:0][7:0] AES_INV_IN_ROWS = '{8'hc6, 8'h71, 8'h78, 8'hf7, 8'h6f, 8'h12, 8'h92, 8'h62};
  localparam logic [7:0] AES_INV_IN_CONST = 8'h47;
  localparam logic [7:0][7:0] SM4_IN_ROWS = '{8'h72, 8'he8, 8'hce, 8'hd6, 8'h90, 8'hc2, 8'h1c, 8'h33};
  localparam logic [7:0] SM4_IN_CONST = 8'h9d;
  localparam logic [7:0][7:0] CAMELLIA_IN_ROWS = '{8'he0, 8'h02, 8'h7a, 8'h40, 8'h8c, 8'hde, 8'h64, 8'h79};
  localparam logic [7:0] CAMELLIA_IN_CONST = 8'h34;
  localparam logic [7:0][7:0] CAM4_IN_ROWS = '{8'h70, 8'h01, 8'h3d, 8'h20, 8'h46, 8'h6f, 8'h32, 8'hbc};
  localparam logic [7:0] CAM4_IN_CONST = 8'h34;
  localparam logic [7:0][7:0] AES_OUT_ROWS = '{8'h06, 8'hd0, 8'hee, 8'h3b, 8'h25, 8'h69, 8'h3f, 8'h45};
  localparam logic [7:0] AES_OUT_CONST = 8'h63;
  localparam logic [7:0][7:0] AES_INV_OUT_ROWS = '{8'hd4, 8'h8e, 8'h54, 8'hca, 8'hc2, 8'h02, 8'hb0, 8'h81};
  localparam logic [7:0] AES_INV_OUT_CONST = 8'h00;
  localparam logic [7:0][7:0] SM4_OUT_ROWS = '{8'hfa, 8'hf1, 8'h82, 8'h0c, 8'h87, 8'h3d, 8'hc8, 8'h10};
  localparam logic [7:0] SM4_OUT_CONST = 8'hd3;
  localparam logic [7:0][7:0] CAMELLIA_OUT_ROWS = '{8'h0b, 8'h27, 8'h03, 8'ha5, 8'hb4, 8'h2e, 8'h3a, 8'he9};
  localparam logic [7:0] CAMELLIA_OUT_CONST = 8'h6e;
  localparam logic [7:0][7:0] CAM2_OUT_ROWS = '{8'h27, 8'h03, 8'ha5, 8'hb4, 8'h2e, 8'h3a, 8'he9, 8'h0b};
  localparam logic [7:0] CAM2_OUT_CONST = 8'hdc;
  localparam logic [7:0][7:0] CAM3_OUT_ROWS = '{8'he9, 8'h0b, 8'h27, 8'h03, 8'ha5, 8'hb4, 8'h2e, 8'h3a};
  localparam logic [7:0] CAM3_OUT_CONST = 8'h37;

  // Apply an 8x8 matrix over GF(2)
  function automatic logic [7:0] matrix_apply(input logic [7:0][7:0] rows, input logic [7:0] bits);
    for (int i = 0; i < 8; i++) begin
      matrix_apply[i] = ^(rows[i] & bits);
    end
  endfunction

  // Mask a matrix with a select bit
  function automatic logic [7:0][7:0] matrix_mask(input logic [7:0][7:0] rows, input logic select);
    for (int i = 0; i < 8; i++) begin
      matrix_mask[i] = rows[i] & {8{select}};
    end
  endfunction

  logic [7:0][7:0]   in_rows;
  logic [7:0]        in_const;
  logic [7:0][7:0]   out_rows;
  logic [7:0]        out_const;
  logic [7:0]        field_value;
  logic [7:0]        field_inverse;

  // Select the matrices ahead of the data
  // The one-hot selects come from registers, so the data path sees only an AND and an XOR tree per map.
  assign in_rows = matrix_mask(AES_IN_ROWS, in_select[SBOX_IN_AES]) | matrix_mask(AES_INV_IN_ROWS, in_select[SBOX_IN_AES_INV]) | matrix_mask(SM4_IN_ROWS, in_select[SBOX_IN_SM4]) | matrix_mask(CAMELLIA_IN_ROWS, in_select[SBOX_IN_CAMELLIA]) | matrix_mask(CAM4_IN_ROWS, in_select[SBOX_IN_CAM4]);
  assign in_const = (AES_IN_CONST & {8{in_select[SBOX_IN_AES]}}) | (AES_INV_IN_CONST & {8{in_select[SBOX_IN_AES_INV]}}) | (SM4_IN_CONST & {8{in_select[SBOX_IN_SM4]}}) | (CAMELLIA_IN_CONST & {8{in_select[SBOX_IN_CAMELLIA]}}) | (CAM4_IN_CONST & {8{in_select[SBOX_IN_CAM4]}});
  assign out_rows = matrix_mask(AES_OUT_ROWS, out_select[SBOX_OUT_AES]) | matrix_mask(AES_INV_OUT_ROWS, out_select[SBOX_OUT_AES_INV]) | matrix_mask(SM4_OUT_ROWS, out_select[SBOX_OUT_SM4]) | matrix_mask(CAMELLIA_OUT_ROWS, out_select[SBOX_OUT_CAMELLIA]) | matrix_mask(CAM2_OUT_ROWS, out_select[SBOX_OUT_CAM2]) | matrix_mask(CAM3_OUT_ROWS, out_select[SBOX_OUT_CAM3]);
  assign out_const = (AES_OUT_CONST & {8{out_select[SBOX_OUT_AES]}}) | (AES_INV_OUT_CONST & {8{out_select[SBOX_OUT_AES_INV]}}) | (SM4_OUT_CONST & {8{out_select[SBOX_OUT_SM4]}}) | (CAMELLIA_OUT_CONST & {8{out_select[SBOX_OUT_CAMELLIA]}}) | (CAM2_OUT_CONST & {8{out_select[SBOX_OUT_CAM2]}}) | (CAM3_OUT_CONST & {8{out_select[SBOX_OUT_CAM3]}});

  // Map into the composite field
  assign field_value = matrix_apply(in_rows, value) ^ in_const;

  engine_gf_inverse u_inverse (
    .value   (field_value),
    .inverse (field_inverse)
  );

  // Map back out of the composite field
  assign result = matrix_apply(out_rows, field_inverse) ^ out_const;

endmodule

