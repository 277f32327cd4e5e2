// Composite-field inverter
module engine_gf_inverse (
  input  logic [7:0] value,
  output logic [7:0] inverse
);

  // Multiply in GF(16) modulo x^4 + x + 1
  function automatic logic [3:0] nibble_multiply(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product = '0;
    for (int i = 0; i < 4; i++) begin
      product = product ^ (7'(a & {4{b[i]}}) << i);
    end
    nibble_multiply[0] = product[0] ^ product[4];
    nibble_multiply[1] = product[1] ^ product[4] ^ product[5];
    nibble_multiply[2] = product[2] ^ product[5] ^ product[6];
    nibble_multiply[3] = product[3] ^ product[6];
  endfunction

  // Invert in GF(16)
  function automatic logic [3:0] nibble_inverse(input logic [3:0] a);
    case (a)
      4'h1: nibble_inverse = 4'h1;
      4'h2: nibble_inverse = 4'h9;
      4'h3: nibble_inverse = 4'he;
      4'h4: nibble_inverse = 4'hd;
      4'h5: nibble_inverse = 4'hb;
      4'h6: nibble_inverse = 4'h7;
      4'h7: nibble_inverse = 4'h6;
      4'h8: nibble_inverse = 4'hf;
      4'h9: nibble_inverse = 4'h2;
      4'ha: nibble_inverse = 4'hc;
      4'hb: nibble_inverse = 4'h5;
      4'hc: nibble_inverse = 4'ha;
      4'hd: nibble_inverse = 4'h4;
      4'he: nibble_inverse = 4'h3;
      4'hf: nibble_inverse = 4'h8;
      default: nibble_inverse = 4'h0;
    endcase
  endfunction

  // The field is GF(16)[y] / (y^2 + y + lambda)
  localparam logic [3:0] NORM_CONSTANT = 4'h8;

  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] norm;
  logic [3:0] norm_inverse;

  assign high = value[7:4];
  assign low = value[3:0];

  // Form the norm high^2 lambda + high low + low^2
  assign norm = nibble_multiply(nibble_multiply(high, high), NORM_CONSTANT) ^ nibble_multiply(high, low) ^ nibble_multiply(low, low);

  assign norm_inverse = nibble_inverse(norm);

  // Multiply the conjugate by the inverted norm
  assign inverse[7:4] = nibble_multiply(high, norm_inverse);
  assign inverse[3:0] = nibble_multiply(high ^ low, norm_inverse);

endmodule
