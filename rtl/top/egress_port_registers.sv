// Egress port registers
module egress_port_registers (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [7:0]   beat_session,
  input  logic         beat_last,
  output logic         credit_pulse,
  output logic         egr_valid,
  output logic [127:0] egr_data,
  output logic [15:0]  egr_sb,
  input  logic         egr_credit
);

  logic [7:0] session;
  logic       last;

  // Register the egress beat
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      egr_valid <= 1'b0;
    end else begin
      egr_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    egr_data <= beat_data;
    session  <= beat_session;
    last     <= beat_last;
  end

  // Form the sideband
  // Result beats have type 0 and zero reserved bits, so only session and last are registered.
  assign egr_sb = {3'b000, last, 4'd0, session};

  // Register the egress credit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_pulse <= 1'b0;
    end else begin
      credit_pulse <= egr_credit;
    end
  end

endmodule
