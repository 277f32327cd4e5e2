// Ingress buffer and credit return
module ingress_buffer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         credit_enable,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [15:0]  beat_sb,
  input  logic [1:0]   beat_kind,
  output logic         credit_return,
  output logic         in_valid,
  output logic [127:0] in_data,
  output logic [15:0]  in_sb,
  output logic [1:0]   in_kind,
  input  logic         in_credit
);

  localparam int unsigned DEPTH = 8;
  localparam logic [1:0]  KIND_DROP = 2'd3;
  localparam logic [3:0]  INITIAL_CREDITS = 4'd8;

  logic [DEPTH-1:0][127:0] entry_data;
  logic [DEPTH-1:0][15:0]  entry_sb;
  logic [DEPTH-1:0][1:0]   entry_kind;
  logic [2:0]   write_index;
  logic [2:0]   read_index;
  logic [3:0]   count;
  logic [2:0]   dispatch_credits;
  logic [3:0]   pending_credits;
  logic         empty;
  logic         head_valid;
  logic [127:0] head_data;
  logic [15:0]  head_sb;
  logic [1:0]   head_kind;
  logic         head_drop;
  logic         head_leaves;
  logic         store;
  logic         pop;
  logic         send;

  // Select the head beat
  // An arriving beat passes the empty buffer in the cycle after its port register.
  assign empty      = count == 4'd0;
  assign head_valid = empty ? beat_valid : 1'b1;
  assign head_data  = empty ? beat_data : entry_data[read_index];
  assign head_sb    = empty ? beat_sb : entry_sb[read_index];
  assign head_kind  = empty ? beat_kind : entry_kind[read_index];

  // Send or drop the head
  // A reserved beat needs no dispatch credit, because it leaves the buffer without being sent.
  assign head_drop   = head_kind == KIND_DROP;
  assign send        = head_valid && !head_drop && dispatch_credits != 3'd0;
  assign head_leaves = head_valid && (head_drop || dispatch_credits != 3'd0);

  assign in_valid = send;
  assign in_data  = head_data;
  assign in_sb    = head_sb;
  assign in_kind  = head_kind;

  // Store a beat that cannot pass
  assign store = beat_valid && !(empty && head_leaves);
  assign pop   = !empty && head_leaves;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic         entry_write;
    logic [127:0] data;
    logic [15:0]  sb;
    logic [1:0]   kind;

    assign entry_write = store && write_index == 3'(i);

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
      data <= beat_data;
      sb   <= beat_sb;
      kind <= beat_kind;
    end

    assign entry_data[i] = data;
    assign entry_sb[i]   = sb;
    assign entry_kind[i] = kind;
  end

  // Update the pointers and count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (store) begin
        write_index <= write_index + 3'd1;
      end
      if (pop) begin
        read_index <= read_index + 3'd1;
      end
      count <= count + {3'd0, store} - {3'd0, pop};
    end
  end

  // Count the dispatch credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dispatch_credits <= '0;
    end else begin
      dispatch_credits <= dispatch_credits + {2'd0, in_credit} - {2'd0, send};
    end
  end

  // Return one credit for each freed entry
  // The counter starts with the buffer's 8 entries and releases them once the credits are enabled.
  assign credit_return = credit_enable && (pending_credits != 4'd0 || head_leaves);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_credits <= INITIAL_CREDITS;
    end else begin
      pending_credits <= pending_credits + {3'd0, head_leaves} - {3'd0, credit_return};
    end
  end

endmodule
