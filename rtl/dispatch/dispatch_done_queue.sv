// Done port register and queue
module dispatch_done_queue (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         done_valid,
  input  logic [127:0] done_data,
  input  logic [16:0]  done_ctrl,
  output logic         done_credit,
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic [14:0]  head_ctrl,
  input  logic         head_take
);

  localparam int BEAT_BITS = 143;
  localparam int ENTRIES = 8;

  logic                 port_valid;
  logic [BEAT_BITS-1:0] port_beat;
  logic [BEAT_BITS-1:0] queue [ENTRIES];
  logic [2:0]           read_pointer;
  logic [2:0]           write_pointer;
  logic [3:0]           queue_count;
  logic [3:0]           initial_credits;
  logic [BEAT_BITS-1:0] head_beat;

  // Register the port
  // The egress and last bits serve only the egress stream and are not kept.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (done_valid) begin
      port_beat <= {done_ctrl[16:15], done_ctrl[13:12], done_ctrl[10:0], done_data};
    end
  end

  // Write every port beat into the queue
  always_ff @(posedge clk) begin
    if (port_valid) begin
      queue[write_pointer] <= port_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (head_take) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (port_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      queue_count <= queue_count + {3'd0, port_valid} - {3'd0, head_take};
    end
  end

  // Present the head
  assign head_beat = queue[read_pointer];
  assign head_valid = (queue_count != 4'd0);
  assign head_ctrl = head_beat[142:128];
  assign head_data = head_beat[127:0];

  // Return one credit for each beat taken, after the initial ones
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      initial_credits <= 4'd8;
      done_credit <= 1'b0;
    end else begin
      done_credit <= head_take || (initial_credits != 4'd0);
      if (!head_take && (initial_credits != 4'd0)) begin
        initial_credits <= initial_credits - 4'd1;
      end
    end
  end

endmodule
