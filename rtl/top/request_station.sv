// Request and credit station
module request_station (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         dispatch_valid,
  input  logic [127:0] dispatch_data,
  input  logic [35:0]  dispatch_ctrl,
  output logic         dispatch_credit,
  output logic         engine_valid,
  output logic [127:0] engine_data,
  output logic [35:0]  engine_ctrl,
  input  logic         engine_credit
);

  // Register the request beat
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      engine_valid <= 1'b0;
    end else begin
      engine_valid <= dispatch_valid;
    end
  end

  always_ff @(posedge clk) begin
    engine_data <= dispatch_data;
    engine_ctrl <= dispatch_ctrl;
  end

  // Register the returning credit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dispatch_credit <= 1'b0;
    end else begin
      dispatch_credit <= engine_credit;
    end
  end

endmodule
