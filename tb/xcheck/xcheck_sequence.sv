// Four-state check clock and reset
`timescale 1ns / 1ps

module xcheck_sequence #(
  parameter int RESET_CYCLES = 16,
  parameter int CHECK_CYCLES = 200
) (
  output logic clk,
  output logic rst_n,
  output logic check,
  output int   cycle
);

  // Run the clock at the mission period
  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  // Hold reset for the specification's minimum length
  // The first edge sees rst_n low, so exactly RESET_CYCLES edges sample it asserted.
  initial begin
    rst_n = 1'b0;
    check = 1'b0;
    cycle = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1 rst_n = 1'b1;
    $display("xcheck: reset released after %0d cycles", RESET_CYCLES);
    check = 1'b1;
    repeat (CHECK_CYCLES) begin
      @(posedge clk);
      #0.1 cycle = cycle + 1;
    end
    check = 1'b0;
  end

endmodule
