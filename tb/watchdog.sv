// Bench watchdog
module watchdog (
  input logic        clk,
  input int unsigned cycle,
  input logic        activity,
  input int unsigned outstanding,
  input int          stall_limit,
  input int unsigned cycle_limit
);

  int quiet_cycles = 0;

  // Stop a run that makes no progress or runs too long
  always @(posedge clk) begin
    if (activity) quiet_cycles <= 0;
    else quiet_cycles <= quiet_cycles + 1;
    if (quiet_cycles >= stall_limit) begin
      $display("BENCH FAIL watchdog: no beat on either stream for %0d cycles at cycle %0d, %0d results outstanding",
               quiet_cycles, cycle, outstanding);
      $finish;
    end
    if (cycle >= cycle_limit) begin
      $display("BENCH FAIL watchdog: run exceeds %0d cycles, %0d results outstanding", cycle_limit, outstanding);
      $finish;
    end
  end

endmodule
