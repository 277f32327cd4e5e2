// Clock gate wrapper
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset_active,
  output logic gated_clk
);

  logic cell_enable;

  // Open the gate in reset so that the registers behind it see the synchronous reset
  assign cell_enable = enable | reset_active;

  // Latch-based gating cell
  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (cell_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
