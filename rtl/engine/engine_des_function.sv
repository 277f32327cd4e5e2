// DES round function
module engine_des_function (
  input  logic [31:0] half,
  input  logic [47:0] subkey,
  output logic [31:0] result
);

  // Number bits from 1 at the most significant end, as the DES standard does
  localparam int EXPANSION [48] = '{
    32, 1, 2, 3, 4, 5, 4, 5, 6, 7, 8, 9,
    8, 9, 10, 11, 12, 13, 12, 13, 14, 15, 16, 17,
    16, 17, 18, 19, 20, 21, 20, 21, 22, 23, 24, 25,
    24, 25, 26, 27, 28, 29, 28, 29, 30, 31, 32, 1
  };
  localparam int PERMUTATION [32] = '{
    16, 7, 20, 21, 29, 12, 28, 17, 1, 15, 23, 26, 5, 18, 31, 10,
    2, 8, 24, 14, 32, 27, 3, 9, 19, 13, 30, 6, 22, 11, 4, 25
  };

  // S-box tables indexed by the six input bits directly
  // Entry i sits at bits [4i+3:4i], with the row and column split already folded into i.
  localparam logic [7:0][255:0] SBOXES = '{
    256'hb865533f0d9ac6f0d28eac4971e41b27279ce005be6359ca417b3fa684d8f21d,
    256'hc23925e0f8065f9a7ea7431c8ddbb4616186fa25c7593ce3ad18904f7eb20bd4,
    256'hd68b0d617a14e0b7a3fc5892c52f3e498b35b70ee4d31d605896c2792f4af1ac,
    256'h3e5043a6950cf96fd827ed1a7bc182b4698e903daff3055816db7a47c124bce2,
    256'he42872c5be53419f8dd71bac6009f63a9fe4ac1bc52872413a09f66053be8dd7,
    256'hc72e5ab53ce2f14b70839f6809d4a61d18f2b4cbe75c8d21a56f43369e0970da,
    256'h9fe25309c67c68b5214df43a1ba78ed05ab5906cad1207c9e4832bf67e48d13f,
    256'hd0650aa3e739bc5f7b12964d288ec1f487305995bcc66aa318db2fe2417df40e
  };

  logic [47:0] expanded;
  logic [31:0] substituted;

  // Expand and add the subkey
  always_comb begin
    for (int i = 0; i < 48; i++) begin
      expanded[47 - i] = half[32 - EXPANSION[i]] ^ subkey[47 - i];
    end
  end

  // Substitute the eight six-bit groups, box 1 at the most significant end
  always_comb begin
    for (int box = 0; box < 8; box++) begin
      substituted[31 - 4 * box -: 4] = SBOXES[box][4 * expanded[47 - 6 * box -: 6] +: 4];
    end
  end

  // Permute
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      result[31 - i] = substituted[32 - PERMUTATION[i]];
    end
  end

endmodule
