// AES column mixing
module engine_mix_columns (
  input  logic [31:0] column,
  input  logic        inverse,
  output logic [31:0] result
);

  // Multiply by 2 modulo the AES polynomial
  function automatic logic [7:0] double(input logic [7:0] value);
    double = {value[6:0], 1'b0} ^ (8'h1b & {8{value[7]}});
  endfunction

  logic [7:0] rows [4];
  logic [7:0] even_term;
  logic [7:0] odd_term;
  logic [7:0] prepared [4];

  // Split the column, row 0 in the most significant byte
  for (genvar r = 0; r < 4; r++) begin : g_split
    assign rows[r] = column[31 - 8 * r -: 8];
  end

  // Fold the inverse into a pre-step, since InvMixColumns equals MixColumns after it
  // Rows r and r+2 each gain 4 (row r xor row r+2), which turns the 2 3 1 1 matrix into 14 11 13 9.
  assign even_term = double(double(rows[0] ^ rows[2])) & {8{inverse}};
  assign odd_term = double(double(rows[1] ^ rows[3])) & {8{inverse}};
  assign prepared[0] = rows[0] ^ even_term;
  assign prepared[2] = rows[2] ^ even_term;
  assign prepared[1] = rows[1] ^ odd_term;
  assign prepared[3] = rows[3] ^ odd_term;

  // Mix each row as 2 a + 3 b + c + d of itself and the next three rows
  for (genvar r = 0; r < 4; r++) begin : g_row
    assign result[31 - 8 * r -: 8] = double(prepared[r]) ^ double(prepared[(r + 1) % 4]) ^ prepared[(r + 1) % 4] ^ prepared[(r + 2) % 4] ^ prepared[(r + 3) % 4];
  end

endmodule
