// Issue queue control for four engines
module dispatch_issue_queue
  import dispatch_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         write_valid,
  input  logic [1:0]                   write_engine,
  input  logic [BEAT_CONTROL_BITS-1:0] write_ctrl,
  output logic                         queue_write_enable,
  output logic [5:0]                   queue_write_address,
  input  logic [3:0]                   credit_available,
  output logic [3:0]                   read_take,
  output logic                         queue_read_enable,
  output logic [5:0]                   queue_read_address,
  output logic                         arrive_valid,
  output logic [1:0]                   arrive_engine,
  output logic [BEAT_CONTROL_BITS-1:0] arrive_ctrl,
  output logic [3:0]                   engine_empty,
  output logic [4:0]                   queue_count [4]
);

  localparam int ENTRIES = 64;

  logic [BEAT_CONTROL_BITS-1:0] entry_ctrl [ENTRIES];
  logic [3:0]                   head [4];
  logic [3:0]                   tail [4];
  logic [3:0]                   request;
  logic [3:0]                   grant;
  logic [1:0]                   grant_engine;
  logic [1:0]                   last_grant;
  logic                         read_valid;
  logic [1:0]                   read_engine;
  logic [3:0]                   read_index;

  // Write the beat's control beside its data
  assign queue_write_enable = write_valid;
  assign queue_write_address = {write_engine, tail[write_engine]};

  always_ff @(posedge clk) begin
    if (write_valid) begin
      entry_ctrl[queue_write_address] <= write_ctrl;
    end
  end

  // Request a read for each engine with a beat and a credit
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      request[e] = (queue_count[e] != 5'd0) && credit_available[e];
    end
  end

  // Grant round-robin after the last grant
  always_comb begin
    grant = 4'd0;
    for (int step = 3; step >= 0; step--) begin
      if (request[2'(last_grant + 2'(step) + 2'd1)]) begin
        grant = 4'd0;
        grant[2'(last_grant + 2'(step) + 2'd1)] = 1'b1;
      end
    end
  end

  assign grant_engine = {grant[3] | grant[2], grant[3] | grant[1]};
  assign queue_read_enable = (grant != 4'd0);
  assign queue_read_address = {grant_engine, head[grant_engine]};
  assign read_take = grant;

  // Advance the pointers and counts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_grant <= 2'd3;
      for (int e = 0; e < 4; e++) begin
        head[e] <= 4'd0;
        tail[e] <= 4'd0;
        queue_count[e] <= 5'd0;
      end
    end else begin
      if (queue_read_enable) begin
        last_grant <= grant_engine;
      end
      for (int e = 0; e < 4; e++) begin
        if (grant[e]) begin
          head[e] <= head[e] + 4'd1;
        end
        if (write_valid && (write_engine == 2'(e))) begin
          tail[e] <= tail[e] + 4'd1;
        end
        queue_count[e] <= queue_count[e]
                          + {4'd0, write_valid && (write_engine == 2'(e))}
                          - {4'd0, grant[e]};
      end
    end
  end

  // Track the read whose data arrives next cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= queue_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_read_enable) begin
      read_engine <= grant_engine;
      read_index <= head[grant_engine];
    end
  end

  assign arrive_valid = read_valid;
  assign arrive_engine = read_engine;
  assign arrive_ctrl = entry_ctrl[{read_engine, read_index}];

  // Allow a bypass only when nothing of the engine is queued or arriving
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      engine_empty[e] = (queue_count[e] == 5'd0) && !(read_valid && (read_engine == 2'(e)));
    end
  end

endmodule
