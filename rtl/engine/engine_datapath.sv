// Engine datapath
module engine_datapath
  import engine_pkg::*;
#(
  parameter int LRF_DEPTH = 16
) (
  input  logic                                        clk,
  input  logic                                        reset,
  input  logic                                        scan_en,

  // Word in decode
  input  logic                                        d_valid,
  input  logic                                        d_thread,
  input  logic                                        d_first,
  input  logic                                        d_is_key,
  input  logic [5:0]                                  d_rk_base,
  input  logic                                        d_swap,
  input  logic [2:0]                                  d_slot,
  input  logic [127:0]                                word,

  // Block contexts
  input  logic [1:0][127:0]                           input_block,
  input  logic [127:0]                                key_high,

  // Round-key store
  output logic                                        rk_ce,
  output logic                                        rk_we,
  output logic [7:0]                                  rk_address,
  output logic [63:0]                                 rk_wdata,
  input  logic [63:0]                                 rk_rdata,

  // Pattern store reads
  output logic                                        pattern_ce,
  output logic [5:0]                                  pattern_address,
  input  logic [3:0][255:0]                           pattern_rdata,

  // Pipeline state
  output logic                                        pipeline_busy,
  output logic [1:0]                                  done_in_flight,

  // Write-back
  output logic                                        wb_valid,
  output logic                                        wb_thread,
  output logic                                        wb_first,
  output logic                                        wb_done,
  output logic                                        wb_is_key,
  output logic [3:0]                                  wb_out_mask,
  output logic [127:0]                                wb_value
);

  localparam int ENTRY_BITS = $clog2(LRF_DEPTH);

  // Form a register file address from the thread and the microcode entry
  function automatic logic [ENTRY_BITS-1:0] entry_address(input logic thread, input logic [ENTRY_WIDTH-1:0] entry);
    entry_address = {thread, entry[ENTRY_BITS-2:0]};
  endfunction

  // Take word j of a 128-bit value, word 0 in the most significant bits
  function automatic logic [31:0] word_of(input logic [127:0] value, input int j);
    word_of = value[127 - 32 * j -: 32];
  endfunction

  // Decode

  logic [3:0]                    d_x1_op;
  logic [1:0]                    d_a_source;
  logic [3:0][2:0]               d_a_file;
  logic [3:0][ENTRY_WIDTH-1:0]   d_a_entry;
  logic [2:0]                    d_dest;
  logic [2:0]                    d_dest_file;
  logic [2:0]                    d_swap_bits;
  logic                          d_perm;
  logic                          d_side;
  logic [5:0]                    d_rk_offset;
  logic [7:0]                    d_rk_address;
  logic                          d_rk_read;
  logic [7:0]                    d_file_mask;
  logic [3:0]                    d_out_mask;
  logic [3:0][1:0]               d_block_word;

  assign d_x1_op = word[X1_OP_LSB +: X1_OP_WIDTH];
  assign d_a_source = word[A_SOURCE_LSB +: SOURCE_WIDTH];
  assign d_dest = word[DEST_LSB +: DEST_WIDTH];
  assign d_perm = d_x1_op == X1_PERM || d_x1_op == X1_PERMI;
  assign d_side = d_dest == DEST_SIDE;

  // Swap file bit 2 of every register address while the thread's swap bit is set
  assign d_swap_bits = {d_swap, 2'b00};

  for (genvar j = 0; j < 4; j++) begin : g_a_fields
    assign d_a_file[j] = word[A_ENTRY_LSB_LANE0 - A_LANE_STRIDE * j + A_FILE_OFFSET +: FILE_WIDTH];
    assign d_a_entry[j] = word[A_ENTRY_LSB_LANE0 - A_LANE_STRIDE * j +: ENTRY_WIDTH];

    // Take block word j for a PERM, else the word that the lane names
    assign d_block_word[j] = d_perm ? 2'(j) : d_a_file[j][1:0];
  end

  // Form the round-key address within the slot or slot pair
  assign d_rk_offset = d_rk_base + word[RK_INDEX_LSB +: RK_INDEX_WIDTH];
  assign d_rk_address = {d_slot, 5'd0} + {2'd0, d_rk_offset};
  assign d_rk_read = word[B_SOURCE_LSB +: SOURCE_WIDTH] == BC_RK || word[C_SOURCE_LSB +: SOURCE_WIDTH] == BC_RK || d_x1_op == X1_DESF;

  // Decode the destination files and output words
  assign d_dest_file = word[D_FILE_LSB +: FILE_WIDTH] ^ d_swap_bits;

  always_comb begin
    d_file_mask = '0;
    d_out_mask = '0;
    case (d_dest)
      DEST_WORD: d_file_mask[d_dest_file] = 1'b1;
      DEST_VECTOR: d_file_mask = d_dest_file[2] ? 8'hf0 : 8'h0f;
      DEST_OUTWORD: d_out_mask[3 - word[D_FILE_LSB +: 2]] = 1'b1;
      DEST_OUTALL: d_out_mask = 4'hf;
      DEST_SIDE: d_file_mask[d_dest_file] = !d_perm;
      default: d_file_mask = '0;
    endcase
  end

  // Operand read registers

  logic                                  or_valid;
  logic                                  or_thread;
  logic                                  or_first;
  logic                                  or_done;
  logic                                  or_is_key;
  logic [3:0]                            or_x1_op;
  logic [3:0]                            or_x2_op;
  logic [31:0]                           or_imm;
  logic                                  or_perm;
  logic [1:0]                            or_a_source;
  logic [3:0][2:0]                       or_s_file;
  logic [3:0][ENTRY_BITS-1:0]            or_s_entry;
  logic [3:0][1:0]                       or_block_word;
  logic [1:0]                            or_b_source;
  logic [2:0]                            or_b_file;
  logic [ENTRY_BITS-1:0]                 or_b_entry;
  logic [1:0]                            or_c_source;
  logic [2:0]                            or_c_file;
  logic [ENTRY_BITS-1:0]                 or_c_entry;
  logic                                  or_rk_half;
  logic [3:0][SBOX_IN_MAPS-1:0]          or_in_select;
  logic [3:0][SBOX_OUT_MAPS-1:0]         or_out_select;
  logic [7:0]                            or_file_mask;
  logic [ENTRY_BITS-1:0]                 or_entry;
  logic [3:0]                            or_out_mask;
  logic                                  or_rk_write;
  logic                                  or_rk_yc;
  logic [7:0]                            or_rk_address;
  logic                                  or_side;
  logic [2:0]                            or_side_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      or_valid <= 1'b0;
    end else begin
      or_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    or_thread <= d_thread;
    or_first <= d_first;
    or_done <= word[SEQ_LSB +: SEQ_WIDTH] == SEQ_DONE;
    or_is_key <= d_is_key;
    or_x1_op <= d_x1_op;
    or_x2_op <= word[X2_OP_LSB +: X2_OP_WIDTH];
    or_imm <= word[IMM_LSB +: IMM_WIDTH];
    or_perm <= d_perm;
    or_a_source <= d_a_source;
    for (int j = 0; j < 4; j++) begin
      or_s_file[j] <= d_a_file[j] ^ d_swap_bits;
      or_s_entry[j] <= entry_address(d_thread, d_a_entry[j]);
      or_block_word[j] <= d_block_word[j];
      or_in_select[j] <= sbox_in_select(sbox_kind(d_x1_op, j));
      or_out_select[j] <= sbox_out_select(sbox_kind(d_x1_op, j));
    end
    or_b_source <= word[B_SOURCE_LSB +: SOURCE_WIDTH];
    or_b_file <= word[B_FILE_LSB +: FILE_WIDTH] ^ d_swap_bits;
    or_b_entry <= entry_address(d_thread, word[B_ENTRY_LSB +: ENTRY_WIDTH]);
    or_c_source <= word[C_SOURCE_LSB +: SOURCE_WIDTH];
    or_c_file <= word[C_FILE_LSB +: FILE_WIDTH] ^ d_swap_bits;
    or_c_entry <= entry_address(d_thread, word[C_ENTRY_LSB +: ENTRY_WIDTH]);
    or_rk_half <= word[RK_HALF_LSB];
    or_file_mask <= d_file_mask;
    or_entry <= entry_address(d_thread, word[D_ENTRY_LSB +: ENTRY_WIDTH]);
    or_out_mask <= d_out_mask;
    or_rk_write <= d_dest == DEST_RK_YC || d_dest == DEST_RK_CY || (d_side && d_perm);
    or_rk_yc <= d_dest == DEST_RK_YC || (d_side && d_perm && word[RK_HALF_LSB] == RK_HALF_HI);
    or_rk_address <= (d_side && d_perm) ? {d_slot, 5'd0} : d_rk_address;
    or_side <= d_side;
    or_side_entry <= word[RK_INDEX_LSB +: 3];
    pattern_address <= (d_x1_op == X1_PERMI || (d_side && !d_perm)) ? word[IMM_LSB +: 6] + d_rk_base : word[IMM_LSB +: 6];
  end

  // Read the pattern word in OR so that its bits arrive with the word in X1
  assign pattern_ce = or_valid && (or_perm || or_side);

  // Operand read

  logic [3:0][7:0][ENTRY_BITS-1:0] port_entry;
  logic [3:0][7:0][7:0]            port_data;
  logic [7:0]                      write_enable;
  logic [7:0][31:0]                write_data;
  logic [ENTRY_BITS-1:0]           wb_entry;
  logic [7:0]                      wb_file_mask;
  logic [3:0]                      or_s_reg;
  logic [3:0]                      or_s_bypass;
  logic                            or_b_bypass;
  logic                            or_c_bypass;
  logic [3:0][31:0]                or_s_read;
  logic [31:0]                     or_b_read;
  logic [31:0]                     or_c_read;
  logic [127:0]                    or_block;
  logic [3:0][31:0]                or_s;
  logic [31:0]                     or_b;
  logic [31:0]                     or_c;
  logic [31:0]                     or_rk_b;
  logic [31:0]                     or_rk_c;
  logic [7:0]                      x2_file_mask;
  logic [ENTRY_BITS-1:0]           x2_entry;
  logic                            x2_valid;
  logic [3:0][3:0]                 or_s_forward;
  logic [3:0]                      or_b_forward;
  logic [3:0]                      or_c_forward;

  // Address each lane's read ports from the operands that name their file
  // A non-PERM word reads word j of the source only in lane j, so the other lanes' ports stay free for B and C.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int f = 0; f < 8; f++) begin
        port_entry[lane][f] = or_c_entry;
        if (or_b_source == BC_REG && or_b_file == 3'(f)) begin
          port_entry[lane][f] = or_b_entry;
        end
        for (int j = 0; j < 4; j++) begin
          if (or_a_source == A_REG && (or_perm || j == lane) && or_s_file[j] == 3'(f)) begin
            port_entry[lane][f] = or_s_entry[j];
          end
        end
      end
    end
  end

  engine_register_file #(.LRF_DEPTH(LRF_DEPTH)) u_register_file (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_entry  (wb_entry),
    .write_data   (write_data),
    .read_entry   (port_entry),
    .read_data    (port_data)
  );

  // Bypass the word in WB, whose write lands at the end of this cycle
  for (genvar j = 0; j < 4; j++) begin : g_s_read
    assign or_s_reg[j] = or_a_source == A_REG;
    assign or_s_bypass[j] = wb_valid && wb_file_mask[or_s_file[j]] && wb_entry == or_s_entry[j];

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign or_s_read[j][31 - 8 * lane -: 8] = or_s_bypass[j] ? word_of(wb_value, int'(or_s_file[j][1:0]))[31 - 8 * lane -: 8] : port_data[lane][or_s_file[j]];
    end
  end

  assign or_b_bypass = wb_valid && wb_file_mask[or_b_file] && wb_entry == or_b_entry;
  assign or_c_bypass = wb_valid && wb_file_mask[or_c_file] && wb_entry == or_c_entry;

  for (genvar lane = 0; lane < 4; lane++) begin : g_bc_read
    assign or_b_read[31 - 8 * lane -: 8] = or_b_bypass ? word_of(wb_value, int'(or_b_file[1:0]))[31 - 8 * lane -: 8] : port_data[lane][or_b_file];
    assign or_c_read[31 - 8 * lane -: 8] = or_c_bypass ? word_of(wb_value, int'(or_c_file[1:0]))[31 - 8 * lane -: 8] : port_data[lane][or_c_file];
  end

  // Select operand A and the PERM source
  // KEYHI reads thread 0's operand register, which holds key [255:128] in a key program.
  assign or_block = input_block[or_thread];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      case (or_a_source)
        A_REG: or_s[j] = or_s_read[j];
        A_BLOCK: or_s[j] = word_of(or_block, int'(or_block_word[j]));
        A_KEYHI: or_s[j] = word_of(key_high, int'(or_block_word[j]));
        A_ZERO: or_s[j] = '0;
      endcase
    end
  end

  // Select operands B and C, C taking the other round-key half
  assign or_rk_b = (or_rk_half == RK_HALF_HI) ? rk_rdata[63:32] : rk_rdata[31:0];
  assign or_rk_c = (or_rk_half == RK_HALF_HI) ? rk_rdata[31:0] : rk_rdata[63:32];

  always_comb begin
    case (or_b_source)
      BC_REG: or_b = or_b_read;
      BC_RK: or_b = or_rk_b;
      BC_IMM: or_b = or_imm;
      BC_ZERO: or_b = '0;
    endcase
    case (or_c_source)
      BC_REG: or_c = or_c_read;
      BC_RK: or_c = or_rk_c;
      BC_IMM: or_c = or_imm;
      BC_ZERO: or_c = '0;
    endcase
  end

  // Compare with the word in X2, whose result reaches the X1 inputs next cycle
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      or_s_forward[j] = '0;
      or_s_forward[j][or_s_file[j][1:0]] = or_s_reg[j] && x2_valid && x2_file_mask[or_s_file[j]] && x2_entry == or_s_entry[j];
    end
    or_b_forward = '0;
    or_b_forward[or_b_file[1:0]] = or_b_source == BC_REG && x2_valid && x2_file_mask[or_b_file] && x2_entry == or_b_entry;
    or_c_forward = '0;
    or_c_forward[or_c_file[1:0]] = or_c_source == BC_REG && x2_valid && x2_file_mask[or_c_file] && x2_entry == or_c_entry;
  end

  // X1 registers

  logic                            x1_valid;
  logic                            x1_thread;
  logic                            x1_first;
  logic                            x1_done;
  logic                            x1_is_key;
  logic [3:0]                      x1_x1_op;
  logic [3:0]                      x1_x2_op;
  logic [31:0]                     x1_imm;
  logic                            x1_perm;
  logic [3:0][31:0]                x1_s;
  logic [31:0]                     x1_b;
  logic [15:0]                     x1_key_low;
  logic [31:0]                     x1_c;
  logic [3:0][3:0]                 x1_s_forward;
  logic [3:0]                      x1_b_forward;
  logic [3:0]                      x1_c_forward;
  logic [3:0][SBOX_IN_MAPS-1:0]    x1_in_select;
  logic [3:0][SBOX_OUT_MAPS-1:0]   x1_out_select;
  logic [7:0]                      x1_file_mask;
  logic [ENTRY_BITS-1:0]           x1_entry;
  logic [3:0]                      x1_out_mask;
  logic                            x1_rk_write;
  logic                            x1_rk_yc;
  logic [7:0]                      x1_rk_address;
  logic                            x1_side;
  logic [2:0]                      x1_side_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      x1_valid <= 1'b0;
    end else begin
      x1_valid <= or_valid;
    end
  end

  // Hold DESF's subkey in B and a low extension, since DESF uses no B operand
  always_ff @(posedge clk) begin
    x1_thread <= or_thread;
    x1_first <= or_first;
    x1_done <= or_done;
    x1_is_key <= or_is_key;
    x1_x1_op <= or_x1_op;
    x1_x2_op <= or_x2_op;
    x1_imm <= or_imm;
    x1_perm <= or_perm;
    x1_s <= or_s;
    x1_b <= (or_x1_op == X1_DESF) ? rk_rdata[47:16] : or_b;
    x1_key_low <= rk_rdata[15:0];
    x1_c <= or_c;
    x1_s_forward <= or_s_forward;
    x1_b_forward <= (or_x1_op == X1_DESF) ? 4'd0 : or_b_forward;
    x1_c_forward <= or_c_forward;
    x1_in_select <= or_in_select;
    x1_out_select <= or_out_select;
    x1_file_mask <= or_file_mask;
    x1_entry <= or_entry;
    x1_out_mask <= or_out_mask;
    x1_rk_write <= or_rk_write;
    x1_rk_yc <= or_rk_yc;
    x1_rk_address <= or_rk_address;
    x1_side <= or_side;
    x1_side_entry <= or_side_entry;
  end

  // First execute stage

  logic [3:0][31:0]                              x1_s_now;
  logic [31:0]                                   x1_b_now;
  logic [31:0]                                   x1_c_now;
  logic [31:0]                                   x1_a;
  logic [31:0]                                   x1_result;
  logic [127:0]                                  x1_source;
  logic [127:0]                                  x1_permuted;
  logic [BENES_STAGES-1:0][BENES_SWITCHES-1:0]   controls;

  // Forward the X2 result register by word
  function automatic logic [31:0] forward(input logic [3:0] select, input logic [127:0] value, input logic [31:0] operand_word);
    forward = operand_word & {32{select == 4'd0}};
    for (int k = 0; k < 4; k++) begin
      forward = forward | (word_of(value, k) & {32{select[k]}});
    end
  endfunction

  for (genvar j = 0; j < 4; j++) begin : g_s_forward
    assign x1_s_now[j] = forward(x1_s_forward[j], wb_value, x1_s[j]);
  end
  assign x1_b_now = forward(x1_b_forward, wb_value, x1_b);
  assign x1_c_now = forward(x1_c_forward, wb_value, x1_c);

  // Take operand A of lane r from word r of the source
  assign x1_a = {x1_s_now[0][31:24], x1_s_now[1][23:16], x1_s_now[2][15:8], x1_s_now[3][7:0]};

  engine_x1_unit u_x1_unit (
    .a          (x1_a),
    .b          (x1_b_now),
    .subkey     ({x1_b[31:0], x1_key_low}),
    .operation  (x1_x1_op),
    .amount     (x1_imm[4:0]),
    .in_select  (x1_in_select),
    .out_select (x1_out_select),
    .result     (x1_result)
  );

  // Take control c(k, j) from bit 16k + (j mod 16) of pattern macro j div 16
  always_comb begin
    for (int k = 0; k < BENES_STAGES; k++) begin
      for (int j = 0; j < BENES_SWITCHES; j++) begin
        controls[k][j] = pattern_rdata[j / SWITCHES_PER_MACRO][SWITCHES_PER_MACRO * k + j % SWITCHES_PER_MACRO];
      end
    end
  end

  // Place word 0 of the source in the most significant bits
  assign x1_source = {x1_s_now[0], x1_s_now[1], x1_s_now[2], x1_s_now[3]};

  engine_benes u_benes (
    .source   (x1_source),
    .controls (controls),
    .result   (x1_permuted)
  );

  // Read the side table from the spare pattern bits, which arrive with the network controls
  logic [95:0] x1_side_word;
  logic        x1_side_enable;
  logic        x1_side_valid;
  logic [5:0]  x1_side_offset;

  assign x1_side_word = {pattern_rdata[1][255:SIDE_FIELD_LSB], pattern_rdata[0][255:SIDE_FIELD_LSB]};
  assign x1_side_enable = x1_side_word[0];
  assign {x1_side_valid, x1_side_offset} = x1_side_word[SIDE_ENTRY_LSB + SIDE_ENTRY_BITS * x1_side_entry +: SIDE_ENTRY_BITS];

  // X2 registers

  logic                            x2_thread;
  logic                            x2_first;
  logic                            x2_done;
  logic                            x2_is_key;
  logic [3:0]                      x2_x2_op;
  logic [31:0]                     x2_imm;
  logic                            x2_perm;
  logic [127:0]                    x2_y;
  logic [31:0]                     x2_c;
  logic [3:0]                      x2_out_mask;
  logic                            x2_rk_write;
  logic                            x2_rk_yc;
  logic [7:0]                      x2_rk_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      x2_valid <= 1'b0;
    end else begin
      x2_valid <= x1_valid;
    end
  end

  // Keep the upper 96 bits from the network, since only a PERM uses them
  always_ff @(posedge clk) begin
    x2_thread <= x1_thread;
    x2_first <= x1_first;
    x2_done <= x1_done;
    x2_is_key <= x1_is_key;
    x2_x2_op <= x1_x2_op;
    x2_imm <= x1_imm;
    x2_perm <= x1_perm;
    x2_y[127:32] <= x1_permuted[127:32];
    x2_y[31:0] <= x1_perm ? x1_permuted[31:0] : x1_result;
    x2_c <= x1_c_now;
    x2_entry <= x1_entry;
    x2_out_mask <= x1_out_mask;
    x2_rk_yc <= x1_rk_yc;

    // Drop a SIDE word's write here, ahead of the forwarding compare, when the side table disables it
    x2_file_mask <= x1_file_mask & {8{!x1_side || x1_side_enable}};
    x2_rk_write <= x1_rk_write && (!x1_side || x1_side_valid);
    x2_rk_address <= x1_side ? x1_rk_address + {2'd0, x1_side_offset} : x1_rk_address;
  end

  // Second execute stage

  logic         x2_c_first;
  logic [31:0]  x2_operated;
  logic [31:0]  x2_z;
  logic [127:0] x2_value;

  // Add C ahead of the matrix for XINVMIXCOL, so AES decryption adds the round key before InvMixColumns
  assign x2_c_first = x2_x2_op == X2_XINVMIXCOL;

  engine_x2_unit u_x2_unit (
    .value     (x2_y[31:0] ^ (x2_c & {32{x2_c_first}})),
    .operation (x2_x2_op),
    .immediate (x2_imm),
    .result    (x2_operated)
  );

  assign x2_z = x2_operated ^ (x2_c & {32{!x2_c_first}});

  // Place the result for every destination at once
  // A 32-bit result fills all four words, so a WORD write and its forwarding take any word. A round-key word sits in [63:0].
  always_comb begin
    if (x2_perm) begin
      x2_value[127:64] = x2_y[127:64];
      x2_value[63:0] = (x2_rk_write && x2_rk_yc) ? x2_y[127:64] : x2_y[63:0];
    end else if (x2_rk_write) begin
      x2_value[127:64] = {x2_z, x2_z};
      x2_value[63:0] = x2_rk_yc ? {x2_operated, x2_c} : {x2_c, x2_operated};
    end else begin
      x2_value = {x2_z, x2_z, x2_z, x2_z};
    end
  end

  // WB registers

  logic       wb_rk_write;
  logic [7:0] wb_rk_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= x2_valid;
    end
  end

  always_ff @(posedge clk) begin
    wb_thread <= x2_thread;
    wb_first <= x2_first;
    wb_done <= x2_done;
    wb_is_key <= x2_is_key;
    wb_value <= x2_value;
    wb_file_mask <= x2_file_mask;
    wb_entry <= x2_entry;
    wb_out_mask <= x2_out_mask;
    wb_rk_write <= x2_rk_write;
    wb_rk_address <= x2_rk_address;
  end

  // Write-back

  // Write the register files, file f taking word f mod 4
  assign write_enable = wb_file_mask & {8{wb_valid}};

  for (genvar f = 0; f < 8; f++) begin : g_write
    assign write_data[f] = word_of(wb_value, f % 4);
  end

  // Share the round-key port, since only a key program writes and it never reads
  // Take a round-key write from the key thread alone, so that a block program reached through a reserved cipher
  // value cannot move the port's address under the other thread's read.
  assign rk_we = wb_valid && wb_rk_write && wb_is_key;
  assign rk_ce = rk_we || (d_valid && d_rk_read);
  assign rk_address = rk_we ? wb_rk_address : d_rk_address;
  assign rk_wdata = wb_value[63:0];

  // Report the pipeline state to the sequencer
  assign pipeline_busy = or_valid || x1_valid || x2_valid || wb_valid;

  for (genvar t = 0; t < 2; t++) begin : g_done
    assign done_in_flight[t] = (or_valid && or_done && or_thread == 1'(t)) || (x1_valid && x1_done && x1_thread == 1'(t)) || (x2_valid && x2_done && x2_thread == 1'(t));
  end

endmodule
