// Engine request port and credit counter
module dispatch_request_port (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         credit_take,
  output logic         credit_available,
  input  logic         send_valid,
  input  logic [127:0] send_data,
  input  logic [35:0]  send_ctrl,
  output logic         req_valid,
  output logic [127:0] req_data,
  output logic [35:0]  req_ctrl,
  input  logic         req_credit
);

  logic       credit_pulse;
  logic [2:0] credits;

  // Register the credit port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_pulse <= 1'b0;
    end else begin
      credit_pulse <= req_credit;
    end
  end

  // Count credits from zero
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= 3'd0;
    end else begin
      credits <= credits + {2'd0, credit_pulse} - {2'd0, credit_take};
    end
  end

  assign credit_available = (credits != 3'd0);

  // Register the request bus
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= send_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (send_valid) begin
      req_data <= send_data;
      req_ctrl <= send_ctrl;
    end
  end

endmodule
