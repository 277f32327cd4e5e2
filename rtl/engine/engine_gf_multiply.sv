// GF(2^8) multiplier
module engine_gf_multiply (
  input  logic [7:0] value,
  input  logic [7:0] factor,
  output logic [7:0] product
);

  logic [7:0][7:0] multiples;

  // Double repeatedly modulo the AES polynomial
  assign multiples[0] = value;

  for (genvar i = 1; i < 8; i++) begin : g_double
    assign multiples[i] = {multiples[i - 1][6:0], 1'b0} ^ (8'h1b & {8{multiples[i - 1][7]}});
  end

  // Add the multiples that the factor selects
  always_comb begin
    product = '0;
    for (int i = 0; i < 8; i++) begin
      product = product ^ (multiples[i] & {8{factor[i]}});
    end
  end

endmodule
