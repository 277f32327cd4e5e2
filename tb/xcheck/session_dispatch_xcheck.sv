// Four-state reset check of session_dispatch
`timescale 1ns / 1ps

module session_dispatch_xcheck;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 200;
  localparam int CREDIT_START = 20;
  localparam int ENGINE_CREDITS = 6;
  localparam int PRINT_LIMIT = 20;

  logic         clk;
  logic         rst_n;
  logic         check;
  int           cycle;
  int           failures = 0;
  int           input_credits = 0;
  int           done_credits = 0;

  logic         in_valid;
  logic [127:0] in_data;
  logic [15:0]  in_sb;
  logic [1:0]   in_kind;
  logic         in_credit;
  logic [3:0]   req_valid;
  logic [127:0] req_data [4];
  logic [35:0]  req_ctrl [4];
  logic         req_credit;
  logic         done_valid;
  logic [127:0] done_data;
  logic [16:0]  done_ctrl;
  logic         done_credit;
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
    in_valid   = 1'b0;
    in_data    = {$urandom, $urandom, $urandom, $urandom};
    in_sb      = 16'($urandom);
    in_kind    = 2'($urandom);
    done_valid = 1'b0;
    done_data  = {$urandom, $urandom, $urandom, $urandom};
    done_ctrl  = 17'($urandom);
    scan_en    = 1'b0;
    scan_in    = '0;
  end

  // Return each engine's input buffer credits after reset
  assign req_credit = check && cycle >= CREDIT_START && cycle < CREDIT_START + ENGINE_CREDITS;

  session_dispatch dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_sb       (in_sb),
    .in_kind     (in_kind),
    .in_credit   (in_credit),
    .req0_valid  (req_valid[0]),
    .req0_data   (req_data[0]),
    .req0_ctrl   (req_ctrl[0]),
    .req0_credit (req_credit),
    .req1_valid  (req_valid[1]),
    .req1_data   (req_data[1]),
    .req1_ctrl   (req_ctrl[1]),
    .req1_credit (req_credit),
    .req2_valid  (req_valid[2]),
    .req2_data   (req_data[2]),
    .req2_ctrl   (req_ctrl[2]),
    .req2_credit (req_credit),
    .req3_valid  (req_valid[3]),
    .req3_data   (req_data[3]),
    .req3_ctrl   (req_ctrl[3]),
    .req3_credit (req_credit),
    .done_valid  (done_valid),
    .done_data   (done_data),
    .done_ctrl   (done_ctrl),
    .done_credit (done_credit),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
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
      if ($isunknown(in_credit)) report("in_credit", $sformatf("%b", in_credit));
      if (in_credit === 1'b1) input_credits++;
      for (int k = 0; k < 4; k++) begin
        if ($isunknown(req_valid[k])) report($sformatf("req%0d_valid", k), $sformatf("%b", req_valid[k]));
      end
      if ($isunknown(done_credit)) report("done_credit", $sformatf("%b", done_credit));
      if (done_credit === 1'b1) done_credits++;
    end
  end

  // Give the verdict
  initial begin
    wait (check);
    wait (!check);
    $display("xcheck: in_credit pulsed %0d times, done_credit %0d times", input_credits, done_credits);
    if (failures != 0) begin
      $display("XCHECK FAIL session_dispatch: %0d unknown output samples in %0d cycles", failures, CHECK_CYCLES);
      $error("unknown control output after reset");
    end else begin
      $display("XCHECK PASS session_dispatch: no unknown control output in %0d cycles", CHECK_CYCLES);
    end
    $finish;
  end

endmodule
