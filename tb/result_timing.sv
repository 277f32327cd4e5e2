// Result timing checker
module result_timing (
  input  logic         clk,
  input  logic         rst_n,
  input  int unsigned  cycle,
  input  logic         expect_valid,
  input  logic [7:0]   expect_session,
  input  int unsigned  expect_cycles,
  input  logic         expect_span,
  input  logic         ing_valid,
  input  logic [15:0]  ing_sb,
  input  logic         egr_valid,
  input  logic [15:0]  egr_sb,
  output int unsigned  checked,
  output int unsigned  waiting,
  output int unsigned  errors
);

  // A timed block is known by its session and its place among the session's blocks
  typedef struct {
    logic [7:0]  session;
    int unsigned index;
    int unsigned sent;
    int unsigned cycles;
  } timed_block_t;

  int unsigned  blocks_in [256];
  int unsigned  results_out [256];
  logic         armed [256];
  int unsigned  armed_cycles [256];
  timed_block_t timed [$];
  int unsigned  span_beats = 0;
  int unsigned  span_seen = 0;
  int unsigned  span_first = 0;
  int unsigned  error_print_limit = 20;

  initial begin
    checked = 0;
    waiting = 0;
    errors = 0;
    void'($value$plusargs("error_limit=%d", error_print_limit));
    for (int session = 0; session < 256; session++) begin
      blocks_in[session] = 0;
      results_out[session] = 0;
      armed[session] = 1'b0;
    end
  end

  // Report a miss
  task automatic miss(input string message);
    errors++;
    if (errors <= error_print_limit) $display("error: cycle %0d: %s", cycle, message);
  endtask

  // Take each beat in the cycle in which the tile's port register takes it
  always @(posedge clk) begin
    logic [7:0]   session;
    timed_block_t block;
    int           found;

    if (!rst_n) begin
      if (timed.size() != 0 || span_beats != 0) miss("reset drops timed results");
      timed.delete();
      span_beats = 0;
      for (int s = 0; s < 256; s++) begin
        blocks_in[s] = 0;
        results_out[s] = 0;
        armed[s] = 1'b0;
      end
    end else begin

      // Arm the session's next block, or a run of results in consecutive cycles
      if (expect_valid && expect_span) begin
        span_beats = expect_cycles;
        span_seen = 0;
      end else if (expect_valid) begin
        armed[expect_session] = 1'b1;
        armed_cycles[expect_session] = expect_cycles;
      end

      // Start the clock of an armed block at the ingress pins
      if (ing_valid && ing_sb[11:8] == 4'd0) begin
        session = ing_sb[7:0];
        if (armed[session]) begin
          block.session = session;
          block.index = blocks_in[session];
          block.sent = cycle;
          block.cycles = armed_cycles[session];
          timed.push_back(block);
          armed[session] = 1'b0;
        end
        blocks_in[session]++;
      end

      // Time each result of an armed run from the first
      if (egr_valid && span_beats != 0) begin
        if (span_seen == 0) span_first = cycle;
        if (cycle - span_first != span_seen) begin
          miss($sformatf("result %0d of a run of %0d left %0d cycles after the first", span_seen + 1, span_beats,
                         cycle - span_first));
          span_beats = 0;
        end else begin
          span_seen++;
          if (span_seen == span_beats) begin
            $display("timing: %0d results in consecutive cycles from cycle %0d", span_beats, span_first);
            checked++;
            span_beats = 0;
          end
        end
      end

      // Stop it at its result
      if (egr_valid && egr_sb[11:8] == 4'd0) begin
        session = egr_sb[7:0];
        found = -1;
        foreach (timed[i]) begin
          if (found < 0 && timed[i].session == session && timed[i].index == results_out[session]) found = i;
        end
        if (found >= 0) begin
          block = timed[found];
          timed.delete(found);
          checked++;
          if (cycle - block.sent != block.cycles) begin
            miss($sformatf("session %0d block %0d: result %0d cycles after its beat, expected %0d", session,
                           block.index, cycle - block.sent, block.cycles));
          end else begin
            $display("timing: session %0d block %0d: result after %0d cycles", session, block.index,
                     cycle - block.sent);
          end
        end
        results_out[session]++;
      end
    end
    waiting = timed.size() + (span_beats != 0);
  end

endmodule
