// Dispatch input register and buffer
module dispatch_input_stage (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_sb,
  input  logic [1:0]   in_kind,
  output logic         in_credit,
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic [12:0]  head_sb,
  output logic [1:0]   head_kind,
  input  logic         head_take
);

  localparam int BEAT_BITS = 143;
  localparam int ENTRIES = 4;

  logic                 port_valid;
  logic [BEAT_BITS-1:0] port_beat;
  logic [BEAT_BITS-1:0] buffer [ENTRIES];
  logic [1:0]           read_pointer;
  logic [1:0]           write_pointer;
  logic [2:0]           buffer_count;
  logic [2:0]           initial_credits;
  logic                 buffer_empty;
  logic [BEAT_BITS-1:0] head_beat;
  logic                 buffer_pop;
  logic                 buffer_push;

  // Register the port
  // The reserved sideband bits are not kept.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      port_beat <= {in_kind, in_sb[12:0], in_data};
    end
  end

  // Select the head, bypassing an empty buffer
  assign buffer_empty = (buffer_count == 3'd0);
  assign head_beat = buffer_empty ? port_beat : buffer[read_pointer];
  assign head_valid = port_valid || !buffer_empty;
  assign head_kind = head_beat[142:141];
  assign head_sb = head_beat[140:128];
  assign head_data = head_beat[127:0];

  // Move the port beat into the buffer unless the bypass takes it
  assign buffer_pop = head_take && !buffer_empty;
  assign buffer_push = port_valid && !(head_take && buffer_empty);

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer[write_pointer] <= port_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      if (buffer_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (buffer_push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      buffer_count <= buffer_count + {2'd0, buffer_push} - {2'd0, buffer_pop};
    end
  end

  // Return one credit for each beat taken, after the initial ones
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      initial_credits <= 3'd4;
      in_credit <= 1'b0;
    end else begin
      in_credit <= head_take || (initial_credits != 3'd0);
      if (!head_take && (initial_credits != 3'd0)) begin
        initial_credits <= initial_credits - 3'd1;
      end
    end
  end

endmodule
