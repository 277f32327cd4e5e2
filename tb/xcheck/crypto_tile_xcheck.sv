// Four-state reset check of crypto_tile
`timescale 1ns / 1ps

module crypto_tile_xcheck;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 200;
  localparam int CREDIT_START = 20;
  localparam int EGRESS_CREDITS = 8;
  localparam int PRINT_LIMIT = 20;

  logic         clk;
  logic         rst_n;
  logic         check;
  int           cycle;
  int           failures = 0;
  int           credits = 0;

  logic         ing_valid;
  logic [127:0] ing_data;
  logic [15:0]  ing_sb;
  logic         ing_credit;
  logic         egr_valid;
  logic [127:0] egr_data;
  logic [15:0]  egr_sb;
  logic         egr_credit;
  logic         scan_en;
  logic [89:0]  scan_in;
  logic [89:0]  scan_out;

  // Clock and reset
  xcheck_sequence #(
    .RESET_CYCLES (RESET_CYCLES),
    .CHECK_CYCLES (CHECK_CYCLES)
  ) u_sequence (
    .clk   (clk),
    .rst_n (rst_n),
    .check (check),
    .cycle (cycle)
  );

  // Hold every input at a defined value
  // Data and sideband carry a fixed nonzero pattern, so an output that follows them unreset is not hidden by zeros.
  initial begin
    ing_valid = 1'b0;
    ing_data  = {$urandom, $urandom, $urandom, $urandom};
    ing_sb    = 16'($urandom);
    scan_en   = 1'b0;
    scan_in   = '0;
  end

  // Return the NoC stop's credits after reset
  assign egr_credit = check && cycle >= CREDIT_START && cycle < CREDIT_START + EGRESS_CREDITS;

  crypto_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ing_valid  (ing_valid),
    .ing_data   (ing_data),
    .ing_sb     (ing_sb),
    .ing_credit (ing_credit),
    .egr_valid  (egr_valid),
    .egr_data   (egr_data),
    .egr_sb     (egr_sb),
    .egr_credit (egr_credit),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Report one unknown output
  task automatic report(input string name, input string value);
    failures++;
    if (failures <= PRINT_LIMIT) begin
      $display("xcheck: %s is %s in cycle %0d after release", name, value, cycle);
    end
  endtask

  // Judge the control outputs in the middle of each cycle
  always @(negedge clk) begin
    if (check) begin
      if ($isunknown(ing_credit)) report("ing_credit", $sformatf("%b", ing_credit));
      if (ing_credit === 1'b1) credits++;
      if ($isunknown(egr_valid)) report("egr_valid", $sformatf("%b", egr_valid));
      if (egr_valid === 1'b1 && $isunknown(egr_sb)) report("egr_sb", $sformatf("%b", egr_sb));
    end
  end

  // Give the verdict
  initial begin
    wait (check);
    wait (!check);
    $display("xcheck: ing_credit pulsed %0d times", credits);
    if (failures != 0) begin
      $display("XCHECK FAIL crypto_tile: %0d unknown output samples in %0d cycles", failures, CHECK_CYCLES);
      $error("unknown control output after reset");
    end else begin
      $display("XCHECK PASS crypto_tile: no unknown control output in %0d cycles", CHECK_CYCLES);
    end
    $finish;
  end

endmodule
