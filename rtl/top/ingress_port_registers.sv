// Ingress port registers
module ingress_port_registers (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         ing_valid,
  input  logic [127:0] ing_data,
  input  logic [15:0]  ing_sb,
  output logic         ing_credit,
  input  logic         credit_return,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [15:0]  beat_sb
);

  // Capture the ingress beat
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ing_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= ing_data;
    beat_sb   <= ing_sb;
  end

  // Register the credit return
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ing_credit <= 1'b0;
    end else begin
      ing_credit <= credit_return;
    end
  end

endmodule
