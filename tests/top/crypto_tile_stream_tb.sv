// Tile stream testbench
`timescale 1ns/1ps

module crypto_tile_stream_tb;

  // Program operations, numbered as in tests/top/run_stream_tests.py
  localparam int OP_END = 0;
  localparam int OP_STOP = 1;
  localparam int OP_RESET = 2;
  localparam int OP_CONFIG = 3;
  localparam int OP_BEAT = 4;
  localparam int OP_DRAIN = 5;
  localparam int OP_SETTLE = 6;
  localparam int OP_COUNT = 7;
  localparam int OP_CREDIT = 8;
  localparam int OP_WINDOW = 9;

  // Beat types
  localparam int TYPE_DATA = 0;
  localparam int TYPE_UCODE = 5;
  localparam int TYPE_PATTERN = 6;

  // Sizes and limits
  localparam int PROGRAM_DEPTH = 8192;
  localparam int EXPECT_DEPTH = 8192;
  localparam int UCODE_WORDS = 256;
  localparam int PATTERN_WORDS = 256;
  localparam int INGRESS_ENTRIES = 8;
  localparam int CREDIT_WAIT_LIMIT = 2000;
  localparam int DRAIN_WAIT_LIMIT = 5000;
  localparam int CYCLE_LIMIT = 200000;
  localparam int PROGRESS_RESULTS = 400;

  logic         clk;
  logic         rst_n = 1'b0;
  logic         stop_rst_n = 1'b0;
  logic         ing_valid = 1'b0;
  logic [127:0] ing_data = '0;
  logic [15:0]  ing_sb = '0;
  logic         ing_credit;
  logic         egr_valid;
  logic [127:0] egr_data;
  logic [15:0]  egr_sb;
  logic         egr_credit = 1'b0;
  logic [89:0]  scan_out;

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
    .scan_en    (1'b0),
    .scan_in    (90'd0),
    .scan_out   (scan_out)
  );

  initial clk = 1'b0;

  always #0.625 clk = ~clk;

  int unsigned cycle;

  initial cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Program, expected results and configuration images
  logic [151:0] program_memory [PROGRAM_DEPTH];
  logic [143:0] expected [EXPECT_DEPTH];
  logic [127:0] ucode_image [UCODE_WORDS];
  logic [255:0] pattern_image [PATTERN_WORDS];

  // Ingress and scoreboard state
  int          ingress_credits = 0;
  int          beats_sent = 0;
  int          data_index = 0;
  int unsigned pending [256][$];
  int          outstanding = 0;
  int          received = 0;
  int          errors = 0;
  logic        abandoned = 1'b0;
  logic        ingress_stalled = 1'b0;

  // Stop state
  int          stop_entries = 8;
  logic        stop_frees = 1'b0;
  int          stop_release_wait = 0;
  int          stop_credit_queue = 0;
  int          stop_occupancy = 0;
  int          credits_given = 0;
  int          egress_beats = 0;
  int unsigned last_egress_cycle = 0;

  // Measurement window, counted in results from the window operation
  logic        window_set = 1'b0;
  int          window_base = 0;
  int          window_first = 0;
  int          window_last = 0;
  int unsigned window_first_cycle = 0;
  int unsigned window_last_cycle = 0;

  // Report an error
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("error: cycle %0d: %s", cycle, message);
  endtask

  // Check a result against its session's oldest block
  task automatic check_result();
    logic [7:0]   session;
    int unsigned  index;
    logic [143:0] want;

    session = egr_sb[7:0];
    received++;
    if (egr_sb[15:13] != 3'd0 || egr_sb[11:8] != 4'(TYPE_DATA)) begin
      fail($sformatf("egress sideband %04h has a nonzero type or reserved field", egr_sb));
    end
    if (pending[session].size() == 0) begin
      fail($sformatf("session %0d: result %032h with no block outstanding", session, egr_data));
    end else begin
      index = pending[session].pop_front();
      outstanding--;
      want = expected[index];
      if (egr_data != want[127:0] || egr_sb[12] != want[136] || want[135:128] != session) begin
        fail($sformatf("session %0d block %0d: got %032h last %0d, expected %032h last %0d", session, index,
                       egr_data, egr_sb[12], want[127:0], want[136]));
      end
    end
    if (received % PROGRESS_RESULTS == 0) $display("bench: %0d results at cycle %0d", received, cycle);

    // Time the window
    if (window_set && received - window_base == window_first) window_first_cycle = cycle;
    if (window_set && received - window_base == window_last) window_last_cycle = cycle;
  endtask

  // The bench drives and samples at the falling edge, so the tile sees each
  // change at the next rising edge.
  task automatic tick();
    @(negedge clk);

    // Count ingress credits
    if (rst_n && ing_credit) begin
      ingress_credits++;
      if (ingress_credits - beats_sent > INGRESS_ENTRIES) begin
        fail($sformatf("%0d ingress credits held, more than the %0d buffer entries", ingress_credits - beats_sent,
                       INGRESS_ENTRIES));
      end
    end

    // Take an egress beat into the stop
    if (stop_rst_n && egr_valid) begin
      egress_beats++;
      stop_occupancy++;
      last_egress_cycle = cycle;
      if (egress_beats > credits_given) begin
        fail($sformatf("egress beat %0d sent with %0d credits given", egress_beats, credits_given));
      end
      if (stop_occupancy > stop_entries) fail("egress beat into a full stop");
      check_result();
    end

    // Pulse one stop credit a cycle
    if (stop_rst_n && stop_credit_queue > 0) begin
      egr_credit = 1'b1;
      stop_credit_queue--;
      credits_given++;
    end else begin
      egr_credit = 1'b0;
    end

    // Free the entry of this cycle's beat, so that its credit comes a cycle later
    if (stop_rst_n && egr_valid && stop_frees) begin
      stop_occupancy--;
      stop_credit_queue++;
    end

    // End the stop's reset, and return its initial credits from the next cycle
    if (rst_n && !stop_rst_n) begin
      if (stop_release_wait == 0) begin
        stop_rst_n = 1'b1;
        stop_credit_queue = stop_entries;
        $display("bench: stop reset ends at cycle %0d, %0d entries", cycle, stop_entries);
      end else begin
        stop_release_wait--;
      end
    end

    if (cycle > CYCLE_LIMIT && !abandoned) begin
      fail($sformatf("run exceeds %0d cycles", CYCLE_LIMIT));
      abandoned = 1'b1;
    end
    ing_valid = 1'b0;
  endtask

  // Send one ingress beat against a credit
  // Once the tile has stopped returning ingress credits, the later beats are
  // skipped, so that the program's counts still run and report.
  task automatic send_beat(input logic [15:0] sb, input logic [127:0] data);
    int waited;

    waited = 0;
    while (ingress_credits - beats_sent <= 0 && !abandoned && !ingress_stalled) begin
      tick();
      waited++;
      if (waited > CREDIT_WAIT_LIMIT) begin
        fail($sformatf("no ingress credit for %0d cycles before beat %0d, %0d results outstanding", waited,
                       beats_sent + 1, outstanding));
        ingress_stalled = 1'b1;
      end
    end
    if (abandoned || ingress_stalled) return;
    ing_valid = 1'b1;
    ing_sb = sb;
    ing_data = data;
    beats_sent++;
    if (sb[11:8] == 4'(TYPE_DATA)) begin
      pending[sb[7:0]].push_back(data_index);
      outstanding++;
      data_index++;
    end
    tick();
  endtask

  // Reset the tile and the stop together, the stop's reset ending later
  task automatic apply_reset(input int length, input int stop_delay);
    $display("bench: reset for %0d cycles, stop reset ends %0d cycles after rst_n rises", length, stop_delay);
    rst_n = 1'b0;
    stop_rst_n = 1'b0;
    egr_credit = 1'b0;
    ingress_credits = 0;
    beats_sent = 0;
    ingress_stalled = 1'b0;
    stop_credit_queue = 0;
    stop_occupancy = 0;
    credits_given = 0;
    egress_beats = 0;
    for (int session = 0; session < 256; session++) pending[session].delete();
    outstanding = 0;
    repeat (length) tick();
    rst_n = 1'b1;
    stop_release_wait = stop_delay - 1;
  endtask

  // Load the microcode and pattern images
  task automatic load_config();
    for (int word = 0; word < UCODE_WORDS; word++) begin
      send_beat({3'b000, 1'b0, 4'(TYPE_UCODE), 8'(word)}, ucode_image[word]);
    end
    for (int pattern = 0; pattern < 64; pattern++) begin
      for (int macro = 0; macro < 4; macro++) begin
        send_beat({3'b000, 1'b0, 4'(TYPE_PATTERN), 6'(pattern), 2'(macro)},
                  pattern_image[pattern * 4 + macro][127:0]);
        send_beat({3'b000, 1'b1, 4'(TYPE_PATTERN), 6'(pattern), 2'(macro)},
                  pattern_image[pattern * 4 + macro][255:128]);
      end
    end
    $display("bench: microcode and patterns sent at cycle %0d", cycle);
  endtask

  // Wait for every result
  task automatic drain();
    int unsigned start;

    start = cycle;
    while (outstanding != 0 && !abandoned) begin
      tick();
      if (cycle - (last_egress_cycle > start ? last_egress_cycle : start) > DRAIN_WAIT_LIMIT) begin
        fail($sformatf("%0d results outstanding, none for %0d cycles", outstanding, DRAIN_WAIT_LIMIT));
        return;
      end
    end
    $display("bench: drained at cycle %0d, %0d results", cycle, received);
  endtask

  // Wait until the egress stream has been quiet for a number of cycles
  task automatic settle(input int quiet);
    int unsigned start;

    start = cycle;
    while (!abandoned && cycle - (last_egress_cycle > start ? last_egress_cycle : start) < quiet) tick();
    $display("bench: %0d egress beats, none in the last %0d cycles, at cycle %0d", egress_beats, quiet, cycle);
  endtask

  // Close the run
  task automatic finish_run();
    real interval;

    repeat (20) tick();
    $display("FIGURE egress_beats %0d", egress_beats);
    if (window_set) begin
      if (window_last_cycle == 0) begin
        fail($sformatf("the window reached %0d of %0d results", received - window_base, window_last));
      end else begin
        interval = real'(window_last_cycle - window_first_cycle) / real'(window_last - window_first);
        $display("bench: results %0d and %0d of the window at cycles %0d and %0d", window_first, window_last,
                 window_first_cycle, window_last_cycle);
        $display("FIGURE block_interval_cycles %0.3f", interval);
      end
    end
    $display("bench: %0d results checked, %0d outstanding, %0d errors", received, outstanding, errors);
    if (errors == 0 && !abandoned) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "crypto_tile_stream_tb failed");
    end
  endtask

  initial begin : main
    string path;
    int    pc;
    int    operation;
    logic [15:0]  sb;
    logic [127:0] data;

    // Read the program, the expected results and the images
    if (!$value$plusargs("program=%s", path)) $fatal(1, "no +program file");
    $readmemh(path, program_memory);
    if (!$value$plusargs("expect=%s", path)) $fatal(1, "no +expect file");
    $readmemh(path, expected);
    $readmemh("ucode/ucode.hex", ucode_image);
    $readmemh("ucode/patterns.hex", pattern_image);

    // Step through the operations
    pc = 0;
    operation = -1;
    while (operation != OP_END) begin
      operation = int'(program_memory[pc][151:144]);
      sb = program_memory[pc][143:128];
      data = program_memory[pc][127:0];
      pc++;
      if (abandoned) operation = OP_END;
      case (operation)
        OP_END: finish_run();
        OP_STOP: begin
          stop_entries = int'(data[31:0]);
          stop_frees = data[32];
          if (stop_frees) $display("bench: stop of %0d entries, each freed a cycle after its beat", stop_entries);
          else $display("bench: stop of %0d entries, none freed", stop_entries);
        end
        OP_RESET: apply_reset(int'(data[31:0]), int'(data[63:32]));
        OP_CONFIG: load_config();
        OP_BEAT: send_beat(sb, data);
        OP_DRAIN: drain();
        OP_SETTLE: settle(int'(data[31:0]));
        OP_COUNT: begin
          $display("bench: %0d egress beats, expected %0d", egress_beats, data[31:0]);
          if (egress_beats != int'(data[31:0])) begin
            fail($sformatf("%0d egress beats, expected %0d", egress_beats, data[31:0]));
          end
        end
        OP_CREDIT: begin
          $display("bench: the stop returns %0d more credits at cycle %0d", data[31:0], cycle);
          stop_occupancy -= int'(data[31:0]);
          stop_credit_queue += int'(data[31:0]);
        end
        OP_WINDOW: begin
          window_set = 1'b1;
          window_base = received;
          window_first = int'(data[31:0]);
          window_last = int'(data[63:32]);
          $display("bench: window from result %0d to %0d after cycle %0d", window_first, window_last, cycle);
        end
        default: begin
          fail($sformatf("unknown operation %0d at program line %0d", operation, pc - 1));
          abandoned = 1'b1;
        end
      endcase
    end
  end

endmodule
