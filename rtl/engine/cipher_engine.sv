// Cipher engine partition
module cipher_engine
  import engine_pkg::*;
#(
  parameter int LRF_DEPTH = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      req_valid,
  input  logic [127:0]              req_data,
  input  logic [REQ_CTRL_WIDTH-1:0] req_ctrl,
  output logic                      req_credit,
  output logic                      rsp_valid,
  output logic [127:0]              rsp_data,
  output logic [RSP_CTRL_WIDTH-1:0] rsp_ctrl,
  input  logic                      rsp_credit,
  input  logic                      scan_en,
  input  logic [15:0]               scan_in,
  output logic [15:0]               scan_out
);

  logic                      reset_n_port;
  logic                      reset;
  logic                      in_valid;
  logic [127:0]              in_data;
  logic [REQ_CTRL_WIDTH-1:0] in_ctrl;
  logic                      credit_in;

  logic                      read_key;
  logic                      pop_block;
  logic                      pop_key;
  logic                      block_valid;
  logic                      block_second;
  logic [REQ_CTRL_WIDTH-1:0] block_ctrl;
  logic                      key_valid;
  logic                      key_second;
  logic [REQ_CTRL_WIDTH-1:0] key_ctrl;
  logic [127:0]              head_data;

  logic                      ucode_ce;
  logic                      ucode_we;
  logic [7:0]                ucode_address;
  logic [127:0]              ucode_wdata;
  logic [127:0]              ucode_rdata;
  logic [3:0]                pattern_write;
  logic [5:0]                pattern_write_address;
  logic [255:0]              pattern_wdata;
  logic                      pattern_ce;
  logic [5:0]                pattern_address;
  logic [3:0][255:0]         pattern_rdata;
  logic                      rk_ce;
  logic                      rk_we;
  logic [7:0]                rk_address;
  logic [63:0]               rk_wdata;
  logic [63:0]               rk_rdata;

  logic                      space_one;
  logic                      space_two;
  logic                      reserve_one;
  logic                      reserve_two;
  logic                      pipeline_busy;
  logic [1:0]                done_in_flight;
  logic                      d_valid;
  logic                      d_thread;
  logic                      d_first;
  logic                      d_is_key;
  logic [5:0]                d_rk_base;
  logic                      d_swap;
  logic [2:0]                d_slot;
  logic [1:0][127:0]         input_block;
  logic [1:0][127:0]         operand;
  logic [1:0][7:0]           retire_session;
  logic [1:0][2:0]           retire_slot;
  logic [1:0]                retire_last;
  logic [1:0]                retire_has_operand;
  logic [1:0]                retire_chain_out;
  logic [1:0]                retire_chain_extra;
  logic [1:0]                retire_narrow;
  logic                      wb_valid;
  logic                      wb_thread;
  logic                      wb_first;
  logic                      wb_done;
  logic                      wb_is_key;
  logic [3:0]                wb_out_mask;
  logic [127:0]              wb_value;

  // Register the reset and every input at the port
  always_ff @(posedge clk) begin
    reset_n_port <= rst_n;
  end

  assign reset = !reset_n_port;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      credit_in <= 1'b0;
    end else begin
      in_valid <= req_valid;
      credit_in <= rsp_credit;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= req_data;
    in_ctrl <= req_ctrl;
  end

  // Leave the scan outputs to the chain stitching
  assign scan_out = '0;

  engine_input_buffer u_input_buffer (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_ctrl      (in_ctrl),
    .read_key     (read_key),
    .pop_block    (pop_block),
    .pop_key      (pop_key),
    .block_valid  (block_valid),
    .block_second (block_second),
    .block_ctrl   (block_ctrl),
    .key_valid    (key_valid),
    .key_second   (key_second),
    .key_ctrl     (key_ctrl),
    .head_data    (head_data),
    .credit       (req_credit)
  );

  engine_sequencer u_sequencer (
    .clk                   (clk),
    .reset                 (reset),
    .in_valid              (in_valid),
    .in_ctrl               (in_ctrl),
    .block_valid           (block_valid),
    .block_second          (block_second),
    .block_ctrl            (block_ctrl),
    .key_valid             (key_valid),
    .key_second            (key_second),
    .key_ctrl              (key_ctrl),
    .head_data             (head_data),
    .read_key              (read_key),
    .pop_block             (pop_block),
    .pop_key               (pop_key),
    .ucode_ce              (ucode_ce),
    .ucode_we              (ucode_we),
    .ucode_address         (ucode_address),
    .ucode_wdata           (ucode_wdata),
    .ucode_rdata           (ucode_rdata),
    .pattern_write         (pattern_write),
    .pattern_write_address (pattern_write_address),
    .pattern_wdata         (pattern_wdata),
    .space_one             (space_one),
    .space_two             (space_two),
    .reserve_one           (reserve_one),
    .reserve_two           (reserve_two),
    .pipeline_busy         (pipeline_busy),
    .done_in_flight        (done_in_flight),
    .wb_done               (wb_valid && wb_done),
    .wb_is_key             (wb_is_key),
    .d_valid               (d_valid),
    .d_thread              (d_thread),
    .d_first               (d_first),
    .d_is_key              (d_is_key),
    .d_rk_base             (d_rk_base),
    .d_swap                (d_swap),
    .d_slot                (d_slot),
    .input_block           (input_block),
    .operand               (operand),
    .retire_session        (retire_session),
    .retire_slot           (retire_slot),
    .retire_last           (retire_last),
    .retire_has_operand    (retire_has_operand),
    .retire_chain_out      (retire_chain_out),
    .retire_chain_extra    (retire_chain_extra),
    .retire_narrow         (retire_narrow)
  );

  engine_datapath #(.LRF_DEPTH(LRF_DEPTH)) u_datapath (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .d_valid         (d_valid),
    .d_thread        (d_thread),
    .d_first         (d_first),
    .d_is_key        (d_is_key),
    .d_rk_base       (d_rk_base),
    .d_swap          (d_swap),
    .d_slot          (d_slot),
    .word            (ucode_rdata),
    .input_block     (input_block),
    .key_high        (operand[0]),
    .rk_ce           (rk_ce),
    .rk_we           (rk_we),
    .rk_address      (rk_address),
    .rk_wdata        (rk_wdata),
    .rk_rdata        (rk_rdata),
    .pattern_ce      (pattern_ce),
    .pattern_address (pattern_address),
    .pattern_rdata   (pattern_rdata),
    .pipeline_busy   (pipeline_busy),
    .done_in_flight  (done_in_flight),
    .wb_valid        (wb_valid),
    .wb_thread       (wb_thread),
    .wb_first        (wb_first),
    .wb_done         (wb_done),
    .wb_is_key       (wb_is_key),
    .wb_out_mask     (wb_out_mask),
    .wb_value        (wb_value)
  );

  engine_response u_response (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .wb_valid           (wb_valid),
    .wb_thread          (wb_thread),
    .wb_first           (wb_first),
    .wb_done            (wb_done),
    .wb_is_key          (wb_is_key),
    .wb_out_mask        (wb_out_mask),
    .wb_value           (wb_value),
    .operand            (operand),
    .retire_session     (retire_session),
    .retire_slot        (retire_slot),
    .retire_last        (retire_last),
    .retire_has_operand (retire_has_operand),
    .retire_chain_out   (retire_chain_out),
    .retire_chain_extra (retire_chain_extra),
    .retire_narrow      (retire_narrow),
    .reserve_one        (reserve_one),
    .reserve_two        (reserve_two),
    .space_one          (space_one),
    .space_two          (space_two),
    .credit_in          (credit_in),
    .rsp_valid          (rsp_valid),
    .rsp_data           (rsp_data),
    .rsp_ctrl           (rsp_ctrl)
  );

  // Microcode store
  ram_256x128 u_ucode (
    .clk   (clk),
    .ce    (ucode_ce),
    .we    (ucode_we),
    .addr  (ucode_address),
    .wdata (ucode_wdata),
    .rdata (ucode_rdata)
  );

  // Pattern stores, each holding 16 switches of every stage
  ram_64x256 u_pattern_0 (
    .clk   (clk),
    .ce    (pattern_write[0] || pattern_ce),
    .we    (pattern_write[0]),
    .addr  (pattern_write[0] ? pattern_write_address : pattern_address),
    .wdata (pattern_wdata),
    .rdata (pattern_rdata[0])
  );

  ram_64x256 u_pattern_1 (
    .clk   (clk),
    .ce    (pattern_write[1] || pattern_ce),
    .we    (pattern_write[1]),
    .addr  (pattern_write[1] ? pattern_write_address : pattern_address),
    .wdata (pattern_wdata),
    .rdata (pattern_rdata[1])
  );

  ram_64x256 u_pattern_2 (
    .clk   (clk),
    .ce    (pattern_write[2] || pattern_ce),
    .we    (pattern_write[2]),
    .addr  (pattern_write[2] ? pattern_write_address : pattern_address),
    .wdata (pattern_wdata),
    .rdata (pattern_rdata[2])
  );

  ram_64x256 u_pattern_3 (
    .clk   (clk),
    .ce    (pattern_write[3] || pattern_ce),
    .we    (pattern_write[3]),
    .addr  (pattern_write[3] ? pattern_write_address : pattern_address),
    .wdata (pattern_wdata),
    .rdata (pattern_rdata[3])
  );

  // Round-key store
  ram_256x64 u_round_key (
    .clk   (clk),
    .ce    (rk_ce),
    .we    (rk_we),
    .addr  (rk_address),
    .wdata (rk_wdata),
    .rdata (rk_rdata)
  );

endmodule
