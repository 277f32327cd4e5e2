// Cipher engine beat player
module cipher_engine_tb #(
  parameter int LRF_DEPTH = 16
);
  import engine_pkg::*;

  localparam int MAX_BEATS = 16384;
  localparam int SESSIONS = 256;
  localparam int BEAT_WIDTH = 4 + 4 + REQ_CTRL_WIDTH + 128;
  localparam int EXPECT_WIDTH = 4 + 4 + 256;
  localparam int WATCHDOG_CYCLES = 100000;
  localparam int RESET_CYCLES = 16;
  localparam int RESET_LATENCY = 2;

  logic                      clk;
  logic                      rst_n;
  logic                      req_valid;
  logic [127:0]              req_data;
  logic [REQ_CTRL_WIDTH-1:0] req_ctrl;
  logic                      req_credit;
  logic                      rsp_valid;
  logic [127:0]              rsp_data;
  logic [RSP_CTRL_WIDTH-1:0] rsp_ctrl;
  logic                      rsp_credit;
  logic [15:0]               scan_out;

  logic [BEAT_WIDTH-1:0]     beats [MAX_BEATS];
  logic [MAX_BEATS-1:0]      beat_reset_done;
  logic [EXPECT_WIDTH-1:0]   expected [SESSIONS];
  int                        beat_count;
  int                        next_beat;
  int                        credits;
  int                        cycle;
  int                        rsp_credit_due [$];
  int                        beats_expected;
  int                        responses;
  int                        errors;
  int                        sent_cycle [SESSIONS];
  int                        done_cycle [SESSIONS];
  logic [SESSIONS-1:0]       got_first;
  logic [SESSIONS-1:0]       got_second;
  logic [SESSIONS-1:0]       outstanding;
  int                        reset_count;
  int                        resets;
  logic                      finished;
  string                     path;

  // Merge buffer model, set by +merge_entries and +credit_delay
  int                        merge_entries = 6;
  int                        credit_delay = 3;

  cipher_engine #(.LRF_DEPTH(LRF_DEPTH)) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_ctrl   (req_ctrl),
    .req_credit (req_credit),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .rsp_ctrl   (rsp_ctrl),
    .rsp_credit (rsp_credit),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  // Count cycles from reset
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Send one beat a cycle while credits last, holding a beat marked to wait until every response is back
  // A beat marked to reset first puts the engine in reset for 16 cycles, with blocks still in flight.
  always @(negedge clk) begin
    logic [BEAT_WIDTH-1:0]     beat;
    logic [REQ_CTRL_WIDTH-1:0] ctrl;
    beat = beats[next_beat];
    ctrl = beat[128 +: REQ_CTRL_WIDTH];
    if (reset_count > 0) begin
      reset_count--;
      req_valid <= 1'b0;
      rsp_credit <= 1'b0;
      if (reset_count == 0) begin
        rst_n <= 1'b1;
        for (int i = 0; i < merge_entries; i++) begin
          rsp_credit_due.push_back(cycle + 2 + i);
        end
      end
    end else if (rst_n && next_beat < beat_count && beat[BEAT_WIDTH-7] && !beat_reset_done[next_beat]) begin

      // Drop the blocks in flight, whose results the reset discards
      beat_reset_done[next_beat] = 1'b1;
      rst_n <= 1'b0;
      reset_count = RESET_CYCLES;
      resets++;
      req_valid <= 1'b0;
      rsp_credit <= 1'b0;
      credits = 0;
      rsp_credit_due.delete();
      for (int s = 0; s < SESSIONS; s++) begin
        if (outstanding[s]) begin
          expected[s] = '0;
        end
      end
      outstanding = '0;
      beats_expected = responses;
    end else if (rst_n) begin
      credits += int'(req_credit);
      if (next_beat < beat_count && credits > 0 && (!beat[BEAT_WIDTH-8] || responses == beats_expected)) begin
        req_valid <= 1'b1;
        req_data <= beat[127:0];
        req_ctrl <= ctrl;
        credits--;
        next_beat++;
        if (ctrl[REQ_KIND_LSB +: 3] == KIND_BLOCK) begin
          beats_expected += ctrl[REQ_CHAIN_EXTRA] ? 2 : 1;
          outstanding[ctrl[REQ_SESSION_LSB +: 8]] = 1'b1;
        end
      end else begin
        req_valid <= 1'b0;
      end

      // Return a merge-buffer credit a few cycles after each response
      rsp_credit <= rsp_credit_due.size() != 0 && rsp_credit_due[0] <= cycle;
      if (rsp_credit_due.size() != 0 && rsp_credit_due[0] <= cycle) begin
        void'(rsp_credit_due.pop_front());
      end
    end
  end

  // Check that the engine returns no credit and sends no result while it is in reset
  always @(negedge clk) begin
    if (reset_count > 0 && reset_count <= RESET_CYCLES - RESET_LATENCY && (req_credit || rsp_valid)) begin
      errors++;
      $display("engine drives req_credit %0d or rsp_valid %0d in reset", req_credit, rsp_valid);
    end
  end

  // Record each block at the engine input register, one cycle after the port
  always @(negedge clk) begin
    if (rst_n && dut.in_valid && dut.in_ctrl[REQ_KIND_LSB +: 3] == KIND_BLOCK) begin
      sent_cycle[dut.in_ctrl[REQ_SESSION_LSB +: 8]] = cycle;
    end
  end

  // Check every response beat against the expected result of its session
  always @(negedge clk) begin
    if (rst_n && rsp_valid) begin
      int           session;
      logic         two_beats;
      logic [127:0] want;
      session = int'(rsp_ctrl[RSP_SESSION_LSB +: 8]);
      two_beats = expected[session][EXPECT_WIDTH-8];
      want = rsp_ctrl[RSP_EGRESS] ? expected[session][255:128] : expected[session][127:0];
      responses++;
      rsp_credit_due.push_back(cycle + credit_delay);
      if (!(expected[session][EXPECT_WIDTH-1 -: 4] inside {4'h1, 4'h2}) || (expected[session][EXPECT_WIDTH-1 -: 4] == 4'h1 && rsp_data !== want)
          || rsp_ctrl[RSP_FINAL] !== (!two_beats || !rsp_ctrl[RSP_EGRESS])
          || (rsp_ctrl[RSP_EGRESS] ? got_first[session] : (got_second[session] || !two_beats))) begin
        errors++;
        $display("session %0d: got %032x ctrl %04x, expected %032x", session, rsp_data, rsp_ctrl, want);
      end
      if (rsp_ctrl[RSP_EGRESS]) begin
        got_first[session] = 1'b1;
      end else begin
        got_second[session] = 1'b1;
      end
      if (rsp_ctrl[RSP_FINAL]) begin
        outstanding[session] = 1'b0;
        done_cycle[session] = cycle;
        $display("BLOCK %0d %0d %0d", session, sent_cycle[session], cycle);
      end
    end
  end

  // Stop a run that hangs
  initial begin
    #(WATCHDOG_CYCLES * 1.25);
    $display("watchdog: beat %0d of %0d sent, %0d of %0d responses after %0d cycles", next_beat, beat_count, responses, beats_expected, cycle);
    $display("FAIL");
    $finish;
  end

  initial begin
    if (!$value$plusargs("beats=%s", path)) begin
      $fatal(1, "no +beats file");
    end
    $readmemh(path, beats);
    if (!$value$plusargs("expect=%s", path)) begin
      $fatal(1, "no +expect file");
    end
    $readmemh(path, expected);
    void'($value$plusargs("merge_entries=%d", merge_entries));
    void'($value$plusargs("credit_delay=%d", credit_delay));
    beat_count = 0;
    while (beat_count < MAX_BEATS && beats[beat_count][BEAT_WIDTH-1 -: 4] == 4'h1) begin
      beat_count++;
    end
    if (beat_count == 0) begin
      $fatal(1, "no beats");
    end
    next_beat = 0;
    errors = 0;
    responses = 0;
    beats_expected = 0;
    got_first = '0;
    got_second = '0;
    outstanding = '0;
    beat_reset_done = '0;
    resets = 0;
    cycle = 0;

    // Hold reset for 20 cycles, then let the merge buffer return its credits
    rst_n = 1'b0;
    reset_count = 20;

    // Play every beat and wait for the last response
    $display("playing %0d beats", beat_count);
    finished = 1'b0;
    while (!finished) begin
      @(posedge clk);
      finished = next_beat == beat_count && responses == beats_expected;
    end
    repeat (20) @(posedge clk);
    $display("cipher_engine: %0d beats sent, %0d responses, %0d resets, %0d errors", beat_count, responses, resets, errors);
    if (errors == 0 && responses == beats_expected && req_credit_total_ok()) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // Check that every input buffer entry came back as a credit
  function automatic logic req_credit_total_ok();
    req_credit_total_ok = credits == 6;
    if (!req_credit_total_ok) begin
      $display("engine holds %0d credits at the end, not 6", credits);
    end
  endfunction

endmodule
