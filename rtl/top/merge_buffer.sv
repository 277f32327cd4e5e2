// Merge buffer of one engine
module merge_buffer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         credit_enable,
  input  logic         rsp_valid,
  input  logic [127:0] rsp_data,
  input  logic [14:0]  rsp_ctrl,
  output logic         rsp_credit,
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic [14:0]  head_ctrl,
  input  logic         head_release
);

  localparam int unsigned DEPTH = 6;
  localparam int unsigned INDEXES = 8;
  localparam logic [2:0]  INITIAL_CREDITS = 3'd6;

  // Step an entry index
  function automatic logic [2:0] next_index(input logic [2:0] index);
    next_index = (index == 3'(DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  logic [INDEXES-1:0][127:0] entry_data;
  logic [INDEXES-1:0][14:0]  entry_ctrl;
  logic [2:0]   write_index;
  logic [2:0]   read_index;
  logic [2:0]   count;
  logic [2:0]   pending_credits;
  logic         credit_pulse;

  // Write every response beat
  // The engine sends only on a credit, so an arriving beat always finds a free entry.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic         entry_write;
    logic [127:0] data;
    logic [14:0]  ctrl;

    assign entry_write = rsp_valid && write_index == 3'(i);

    // Gate the entry clock
    // Entries hold data alone and have no reset, so the gate need not open in reset.
    clock_gate u_gate (
      .clk          (clk),
      .enable       (entry_write),
      .test_enable  (scan_en),
      .reset_active (1'b0),
      .gated_clk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= rsp_data;
      ctrl <= rsp_ctrl;
    end

    assign entry_data[i] = data;
    assign entry_ctrl[i] = ctrl;
  end

  // Fill the unused entry numbers, so that every 3-bit read has a defined value
  for (genvar i = DEPTH; i < INDEXES; i++) begin : g_unused
    assign entry_data[i] = '0;
    assign entry_ctrl[i] = '0;
  end

  // Present the oldest entry
  assign head_valid = count != 3'd0;
  assign head_data  = entry_data[read_index];
  assign head_ctrl  = entry_ctrl[read_index];

  // Update the pointers and count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (rsp_valid) begin
        write_index <= next_index(write_index);
      end
      if (head_release) begin
        read_index <= next_index(read_index);
      end
      count <= count + {2'd0, rsp_valid} - {2'd0, head_release};
    end
  end

  // Return one credit for each freed entry
  assign credit_pulse = credit_enable && (pending_credits != 3'd0 || head_release);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_credits <= INITIAL_CREDITS;
      rsp_credit      <= 1'b0;
    end else begin
      pending_credits <= pending_credits + {2'd0, head_release} - {2'd0, credit_pulse};
      rsp_credit      <= credit_pulse;
    end
  end

endmodule
