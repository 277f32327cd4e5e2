// Engine input buffer
module engine_input_buffer
  import engine_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      in_valid,
  input  logic [127:0]              in_data,
  input  logic [REQ_CTRL_WIDTH-1:0] in_ctrl,
  input  logic                      read_key,
  input  logic                      pop_block,
  input  logic                      pop_key,
  output logic                      block_valid,
  output logic                      block_second,
  output logic [REQ_CTRL_WIDTH-1:0] block_ctrl,
  output logic                      key_valid,
  output logic                      key_second,
  output logic [REQ_CTRL_WIDTH-1:0] key_ctrl,
  output logic [127:0]              head_data,
  output logic                      credit
);

  localparam int ENTRIES = 6;
  localparam int INDEXES = 8;
  localparam int WIDTH = 128 + REQ_CTRL_WIDTH;

  logic [ENTRIES-1:0]            busy;
  logic [ENTRIES-1:0]            allocate;
  logic [ENTRIES-1:0]            entry_clk;
  logic [INDEXES-1:0][WIDTH-1:0] entries;
  logic [2:0]                    free_index;
  logic                          to_key;
  logic [ENTRIES-1:0][2:0]       block_queue;
  logic [ENTRIES-1:0][2:0]       key_queue;
  logic [2:0]                    block_count;
  logic [2:0]                    key_count;
  logic [2:0]                    read_index;
  logic [2:0]                    pending_credits;

  // Take the lowest free entry
  always_comb begin
    free_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!busy[i]) begin
        free_index = 3'(i);
      end
    end
  end

  // Store each arriving beat once, behind its own clock gate
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign allocate[i] = in_valid & (free_index == 3'(i));

    clock_gate u_gate (
      .clk          (clk),
      .enable       (allocate[i]),
      .test_enable  (scan_en),
      .reset_active (1'b0),
      .gated_clk    (entry_clk[i])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= {in_ctrl, in_data};
    end

    assign entries[i] = stored;
  end

  // Fill the unused entry numbers, so that every 3-bit read has a defined value
  for (genvar i = ENTRIES; i < INDEXES; i++) begin : g_unused
    assign entries[i] = '0;
  end

  // Track busy entries
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (allocate[i]) begin
          busy[i] <= 1'b1;
        end else if ((pop_block && block_queue[0] == 3'(i)) || (pop_key && key_queue[0] == 3'(i))) begin
          busy[i] <= 1'b0;
        end
      end
    end
  end

  // Queue entry numbers, block and operand beats apart from key and configuration beats
  assign to_key = in_ctrl[REQ_KIND_LSB +: 3] != KIND_BLOCK && in_ctrl[REQ_KIND_LSB +: 3] != KIND_OPERAND;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_count <= '0;
      key_count <= '0;
    end else begin
      block_count <= block_count + 3'(in_valid && !to_key) - 3'(pop_block);
      key_count <= key_count + 3'(in_valid && to_key) - 3'(pop_key);
    end
  end

  // Shift each queue towards its head on a pop, then append the new entry
  always_ff @(posedge clk) begin
    if (pop_block) begin
      for (int i = 0; i < ENTRIES - 1; i++) begin
        block_queue[i] <= block_queue[i + 1];
      end
    end
    if (pop_key) begin
      for (int i = 0; i < ENTRIES - 1; i++) begin
        key_queue[i] <= key_queue[i + 1];
      end
    end
    if (in_valid && !to_key) begin
      block_queue[block_count - 3'(pop_block)] <= free_index;
    end
    if (in_valid && to_key) begin
      key_queue[key_count - 3'(pop_key)] <= free_index;
    end
  end

  // Present both heads
  assign block_valid = block_count != 0;
  assign block_second = block_count > 1;
  assign block_ctrl = entries[block_queue[0]][WIDTH-1 -: REQ_CTRL_WIDTH];
  assign key_valid = key_count != 0;
  assign key_second = key_count > 1;
  assign key_ctrl = entries[key_queue[0]][WIDTH-1 -: REQ_CTRL_WIDTH];

  assign read_index = read_key ? key_queue[0] : block_queue[0];
  assign head_data = entries[read_index][127:0];

  // Return one credit a cycle for each freed entry, the six initial credits first
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_credits <= 3'(ENTRIES);
      credit <= 1'b0;
    end else begin
      pending_credits <= pending_credits + 3'(pop_block || pop_key) - 3'(pending_credits != 0);
      credit <= pending_credits != 0;
    end
  end

endmodule
