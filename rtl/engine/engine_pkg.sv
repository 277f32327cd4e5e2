// Cipher engine encoding
package engine_pkg;

  // Word fields, least significant bit and width
  localparam int GAP_LSB = 126;
  localparam int GAP_WIDTH = 2;
  localparam int SEQ_LSB = 124;
  localparam int SEQ_WIDTH = 2;
  localparam int TARGET_LSB = 116;
  localparam int TARGET_WIDTH = 8;
  localparam int LOOP_COUNT_LSB = 111;
  localparam int LOOP_COUNT_WIDTH = 5;
  localparam int RK_INC_LSB = 106;
  localparam int RK_INC_WIDTH = 5;
  localparam int SWAP_LSB = 105;
  localparam int X1_OP_LSB = 101;
  localparam int X1_OP_WIDTH = 4;
  localparam int A_SOURCE_LSB = 99;
  localparam int SOURCE_WIDTH = 2;
  localparam int A_ENTRY_LSB_LANE0 = 92;
  localparam int A_LANE_STRIDE = 7;
  localparam int A_FILE_OFFSET = 4;
  localparam int FILE_WIDTH = 3;
  localparam int ENTRY_WIDTH = 4;
  localparam int B_SOURCE_LSB = 69;
  localparam int B_FILE_LSB = 66;
  localparam int B_ENTRY_LSB = 62;
  localparam int RK_HALF_LSB = 61;
  localparam int RK_INDEX_LSB = 55;
  localparam int RK_INDEX_WIDTH = 6;
  localparam int X2_OP_LSB = 51;
  localparam int X2_OP_WIDTH = 4;
  localparam int C_SOURCE_LSB = 49;
  localparam int C_FILE_LSB = 46;
  localparam int C_ENTRY_LSB = 42;
  localparam int DEST_LSB = 39;
  localparam int DEST_WIDTH = 3;
  localparam int D_FILE_LSB = 36;
  localparam int D_ENTRY_LSB = 32;
  localparam int IMM_LSB = 0;
  localparam int IMM_WIDTH = 32;

  // Sequencer operations
  localparam logic [1:0] SEQ_NEXT = 2'd0;
  localparam logic [1:0] SEQ_JUMP = 2'd1;
  localparam logic [1:0] SEQ_LOOP = 2'd2;
  localparam logic [1:0] SEQ_DONE = 2'd3;

  // Operand A sources
  localparam logic [1:0] A_REG = 2'd0;
  localparam logic [1:0] A_BLOCK = 2'd1;
  localparam logic [1:0] A_KEYHI = 2'd2;
  localparam logic [1:0] A_ZERO = 2'd3;

  // Operand B and C sources
  localparam logic [1:0] BC_ZERO = 2'd0;
  localparam logic [1:0] BC_REG = 2'd1;
  localparam logic [1:0] BC_RK = 2'd2;
  localparam logic [1:0] BC_IMM = 2'd3;

  // Round-key half taken by B
  localparam logic RK_HALF_HI = 1'b0;
  localparam logic RK_HALF_LO = 1'b1;

  // X1 operations
  localparam logic [3:0] X1_PASS = 4'd0;
  localparam logic [3:0] X1_XOR = 4'd1;
  localparam logic [3:0] X1_AND = 4'd2;
  localparam logic [3:0] X1_OR = 4'd3;
  localparam logic [3:0] X1_ANDNOT = 4'd4;
  localparam logic [3:0] X1_ADD = 4'd5;
  localparam logic [3:0] X1_ROTL = 4'd6;
  localparam logic [3:0] X1_DESF = 4'd7;
  localparam logic [3:0] X1_SBOX_AES = 4'd8;
  localparam logic [3:0] X1_SBOX_AESINV = 4'd9;
  localparam logic [3:0] X1_SBOX_SM4 = 4'd10;
  localparam logic [3:0] X1_SBOX_CAML = 4'd11;
  localparam logic [3:0] X1_SBOX_CAMR = 4'd12;
  localparam logic [3:0] X1_PERM = 4'd13;
  localparam logic [3:0] X1_PERMI = 4'd14;

  // X2 operations
  localparam logic [3:0] X2_PASS = 4'd0;
  localparam logic [3:0] X2_MIXCOL = 4'd1;
  localparam logic [3:0] X2_INVMIXCOL = 4'd2;
  localparam logic [3:0] X2_SM4_L = 4'd3;
  localparam logic [3:0] X2_SM4_LKEY = 4'd4;
  localparam logic [3:0] X2_ROTL = 4'd5;
  localparam logic [3:0] X2_GFMUL = 4'd6;
  localparam logic [3:0] X2_CAM_LL = 4'd7;
  localparam logic [3:0] X2_CAM_LR = 4'd8;
  localparam logic [3:0] X2_CAM_RL = 4'd9;
  localparam logic [3:0] X2_XINVMIXCOL = 4'd10;

  // Write-back destinations
  localparam logic [2:0] DEST_NONE = 3'd0;
  localparam logic [2:0] DEST_WORD = 3'd1;
  localparam logic [2:0] DEST_VECTOR = 3'd2;
  localparam logic [2:0] DEST_OUTWORD = 3'd3;
  localparam logic [2:0] DEST_OUTALL = 3'd4;
  localparam logic [2:0] DEST_RK_YC = 3'd5;
  localparam logic [2:0] DEST_RK_CY = 3'd6;
  localparam logic [2:0] DEST_SIDE = 3'd7;

  // Side table in bits [255:208] of pattern macros 0 and 1
  localparam int SIDE_FIELD_LSB = 208;
  localparam int SIDE_ENTRY_LSB = 1;
  localparam int SIDE_ENTRY_BITS = 7;

  // Request beat kinds
  localparam logic [2:0] KIND_BLOCK = 3'd0;
  localparam logic [2:0] KIND_OPERAND = 3'd1;
  localparam logic [2:0] KIND_KEY = 3'd2;
  localparam logic [2:0] KIND_UCODE = 3'd3;
  localparam logic [2:0] KIND_PATTERN = 3'd4;

  // Request control fields
  localparam int REQ_CTRL_WIDTH = 36;
  localparam int REQ_KIND_LSB = 0;
  localparam int REQ_SESSION_LSB = 3;
  localparam int REQ_SLOT_LSB = 11;
  localparam int REQ_CIPHER_LSB = 14;
  localparam int REQ_DECRYPT = 17;
  localparam int REQ_HAS_OPERAND = 18;
  localparam int REQ_KEY_FOLLOWS = 19;
  localparam int REQ_CHAIN_OUT = 20;
  localparam int REQ_CHAIN_EXTRA = 21;
  localparam int REQ_LAST = 22;
  localparam int REQ_INDEX_LSB = 23;
  localparam int REQ_ENTRY_LSB = 32;

  // Response control fields
  localparam int RSP_CTRL_WIDTH = 15;
  localparam int RSP_SESSION_LSB = 0;
  localparam int RSP_SLOT_LSB = 8;
  localparam int RSP_EGRESS = 11;
  localparam int RSP_CHAIN = 12;
  localparam int RSP_FINAL = 13;
  localparam int RSP_LAST = 14;

  // Ciphers that take an aligned pair of key slots
  localparam logic [2:0] CIPHER_CAMELLIA256 = 3'd4;
  localparam logic [2:0] CIPHER_TDES = 3'd5;

  // Benes network
  localparam int BENES_STAGES = 13;
  localparam int BENES_SWITCHES = 64;
  localparam int SWITCHES_PER_MACRO = 16;

  // S-box kinds
  localparam int SBOX_KINDS = 7;
  localparam int SBOX_AES = 0;
  localparam int SBOX_AES_INV = 1;
  localparam int SBOX_SM4 = 2;
  localparam int SBOX_CAM1 = 3;
  localparam int SBOX_CAM2 = 4;
  localparam int SBOX_CAM3 = 5;
  localparam int SBOX_CAM4 = 6;

  // S-box input maps, one-hot
  localparam int SBOX_IN_MAPS = 5;
  localparam int SBOX_IN_AES = 0;
  localparam int SBOX_IN_AES_INV = 1;
  localparam int SBOX_IN_SM4 = 2;
  localparam int SBOX_IN_CAMELLIA = 3;
  localparam int SBOX_IN_CAM4 = 4;

  // S-box output maps, one-hot
  localparam int SBOX_OUT_MAPS = 6;
  localparam int SBOX_OUT_AES = 0;
  localparam int SBOX_OUT_AES_INV = 1;
  localparam int SBOX_OUT_SM4 = 2;
  localparam int SBOX_OUT_CAMELLIA = 3;
  localparam int SBOX_OUT_CAM2 = 4;
  localparam int SBOX_OUT_CAM3 = 5;

  // Give the S-box kind of a lane for an X1 operation
  function automatic int sbox_kind(input logic [3:0] operation, input int lane);
    case (operation)
      X1_SBOX_AES: sbox_kind = SBOX_AES;
      X1_SBOX_AESINV: sbox_kind = SBOX_AES_INV;
      X1_SBOX_SM4: sbox_kind = SBOX_SM4;
      X1_SBOX_CAML: sbox_kind = SBOX_CAM1 + lane;
      default: sbox_kind = SBOX_CAM1 + (lane + 1) % 4;
    endcase
  endfunction

  // Select the input map of an S-box kind
  function automatic logic [SBOX_IN_MAPS-1:0] sbox_in_select(input int kind);
    sbox_in_select = '0;
    case (kind)
      SBOX_AES: sbox_in_select[SBOX_IN_AES] = 1'b1;
      SBOX_AES_INV: sbox_in_select[SBOX_IN_AES_INV] = 1'b1;
      SBOX_SM4: sbox_in_select[SBOX_IN_SM4] = 1'b1;
      SBOX_CAM4: sbox_in_select[SBOX_IN_CAM4] = 1'b1;
      default: sbox_in_select[SBOX_IN_CAMELLIA] = 1'b1;
    endcase
  endfunction

  // Select the output map of an S-box kind
  function automatic logic [SBOX_OUT_MAPS-1:0] sbox_out_select(input int kind);
    sbox_out_select = '0;
    case (kind)
      SBOX_AES: sbox_out_select[SBOX_OUT_AES] = 1'b1;
      SBOX_AES_INV: sbox_out_select[SBOX_OUT_AES_INV] = 1'b1;
      SBOX_SM4: sbox_out_select[SBOX_OUT_SM4] = 1'b1;
      SBOX_CAM2: sbox_out_select[SBOX_OUT_CAM2] = 1'b1;
      SBOX_CAM3: sbox_out_select[SBOX_OUT_CAM3] = 1'b1;
      default: sbox_out_select[SBOX_OUT_CAMELLIA] = 1'b1;
    endcase
  endfunction

endpackage
