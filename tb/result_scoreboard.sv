// Per-session result scoreboard
module result_scoreboard (
  input  logic         clk,
  input  logic         rst_n,
  input  int unsigned  cycle,
  input  logic         push_valid,
  input  logic [7:0]   push_session,
  input  int unsigned  push_index,
  input  logic         egr_valid,
  input  logic [127:0] egr_data,
  input  logic [15:0]  egr_sb,
  output int unsigned  outstanding,
  output int unsigned  received,
  output int unsigned  errors
);

  localparam int EXPECT_DEPTH = 16384;

  logic [143:0] expected [EXPECT_DEPTH];
  int unsigned  pending [256][$];
  int unsigned  session_results [256];

  int unsigned error_print_limit = 20;

  initial begin
    string test_name;
    string vectors;

    outstanding = 0;
    received = 0;
    errors = 0;
    void'($value$plusargs("error_limit=%d", error_print_limit));
    for (int session = 0; session < 256; session++) session_results[session] = 0;
    vectors = "tb/vectors";
    void'($value$plusargs("vectors=%s", vectors));
    if ($value$plusargs("test=%s", test_name)) begin
      $readmemh({vectors, "/", test_name, ".expect.hex"}, expected);
    end
  end

  // Report a mismatch
  task automatic mismatch(input string message);
    errors++;
    if (errors <= error_print_limit) $display("error: cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    logic [7:0]   session;
    int unsigned  index;
    logic [143:0] want;

    // Drop every pending result at reset
    if (!rst_n) begin
      if (outstanding != 0) begin
        $display("bench: reset drops %0d pending results", outstanding);
        for (int s = 0; s < 256; s++) pending[s].delete();
        outstanding = 0;
      end
    end else begin

      // Expect the result of a sent block
      if (push_valid) begin
        pending[push_session].push_back(push_index);
        outstanding++;
      end

      // Check a result against its session's oldest block
      if (egr_valid) begin
        session = egr_sb[7:0];
        received++;
        if (egr_sb[11:8] != 4'd0 || egr_sb[15:13] != 3'd0) begin
          mismatch($sformatf("egress sideband %04h has a nonzero type or reserved field", egr_sb));
        end
        if (pending[session].size() == 0) begin
          mismatch($sformatf("session %0d: result %0h with no block outstanding", session, egr_data));
        end else begin
          index = pending[session].pop_front();
          outstanding--;
          want = expected[index];
          // Bit 13 of an expected sideband marks a block of a session whose
          // context was never written, so its data is undefined.
          if ((egr_data != want[127:0] && !want[141]) || egr_sb[12] != want[140] || want[135:128] != session) begin
            mismatch($sformatf("session %0d result %0d (block %0d): got %032h last %0d, expected %032h last %0d",
                               session, session_results[session], index, egr_data, egr_sb[12], want[127:0],
                               want[140]));
          end
        end
        session_results[session]++;
      end
    end
  end

endmodule
