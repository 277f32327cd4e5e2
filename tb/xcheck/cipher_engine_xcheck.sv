// Four-state reset check of cipher_engine
`timescale 1ns / 1ps

module cipher_engine_xcheck;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 200;
  localparam int CREDIT_START = 20;
  localparam int MERGE_CREDITS = 4;
  localparam int PRINT_LIMIT = 20;

  logic         clk;
  logic         rst_n;
  logic         check;
  int           cycle;
  int           failures = 0;
  int           credits = 0;

  logic         req_valid;
  logic [127:0] req_data;
  logic [35:0]  req_ctrl;
  logic         req_credit;
  logic         rsp_valid;
  logic [127:0] rsp_data;
  logic [14:0]  rsp_ctrl;
  logic         rsp_credit;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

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
  initial begin
    req_valid = 1'b0;
    req_data  = {$urandom, $urandom, $urandom, $urandom};
    req_ctrl  = {4'($urandom), $urandom};
    scan_en   = 1'b0;
    scan_in   = '0;
  end

  // Return the merge buffer's credits after reset
  assign rsp_credit = check && cycle >= CREDIT_START && cycle < CREDIT_START + MERGE_CREDITS;

  cipher_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_ctrl   (req_ctrl),
    .req_credit (req_credit),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .rsp_ctrl   (rsp_ctrl),
    .rsp_credit (rsp_credit)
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
      if ($isunknown(req_credit)) report("req_credit", $sformatf("%b", req_credit));
      if (req_credit === 1'b1) credits++;
      if ($isunknown(rsp_valid)) report("rsp_valid", $sformatf("%b", rsp_valid));
    end
  end

  // Give the verdict
  initial begin
    wait (check);
    wait (!check);
    $display("xcheck: req_credit pulsed %0d times", credits);
    if (failures != 0) begin
      $display("XCHECK FAIL cipher_engine: %0d unknown output samples in %0d cycles", failures, CHECK_CYCLES);
      $error("unknown control output after reset");
    end else begin
      $display("XCHECK PASS cipher_engine: no unknown control output in %0d cycles", CHECK_CYCLES);
    end
    $finish;
  end

endmodule
