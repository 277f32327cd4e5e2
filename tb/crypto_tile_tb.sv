// Crypto tile testbench
`timescale 1ns / 1ps

module crypto_tile_tb;

  // Program operations, numbered as in tb/gen_vectors.py
  localparam int OP_END = 0;
  localparam int OP_BEAT = 1;
  localparam int OP_IDLE = 2;
  localparam int OP_DRAIN = 3;
  localparam int OP_RESET = 4;
  localparam int OP_CONFIG = 5;
  localparam int OP_HOLD = 6;
  localparam int OP_PACE = 7;
  localparam int OP_DEPTH = 8;
  localparam int OP_CREDITS = 9;
  localparam int OP_HELD = 10;
  localparam int OP_MEASURE = 11;
  localparam int OP_WITHIN = 12;
  localparam int OP_TIMED = 13;
  localparam int OP_PACKET = 14;

  // Beat types
  localparam int TYPE_DATA = 0;
  localparam int TYPE_UCODE = 5;
  localparam int TYPE_PATTERN = 6;

  // Sizes and limits
  localparam int PROGRAM_DEPTH = 65536;
  localparam int UCODE_WORDS = 256;
  localparam int PATTERN_WORDS = 256;
  localparam int INGRESS_ENTRIES = 8;
  localparam int CREDIT_QUIET_CYCLES = 8;
  localparam int STALL_LIMIT = 5000;

  // The tile registers rst_n twice before its port registers clear, so its
  // outputs are judged from the fifth cycle of a reset on.
  localparam int RESET_SETTLE = 4;

  // Clock
  real period_ns = 1.25;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Tile ports
  logic         rst_n = 1'b1;
  logic         stop_rst_n = 1'b0;
  logic         ing_valid = 1'b0;
  logic [127:0] ing_data = '0;
  logic [15:0]  ing_sb = '0;
  logic         ing_credit;
  logic         egr_valid;
  logic [127:0] egr_data;
  logic [15:0]  egr_sb;
  logic         egr_credit;
  logic         stop_credit;
  logic         early_egress_credit = 1'b0;
  logic         scan_en = 1'b0;
  logic [89:0]  scan_in = '0;
  logic [89:0]  scan_out;

  assign egr_credit = stop_credit | early_egress_credit;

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

  // Run identity
  string       test_name = "";
  int unsigned seed = 1;
  int unsigned max_cycles = 200000;
  int unsigned error_print_limit = 20;
  int unsigned cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // A program line holds the operation in [151:144], a sideband in
  // [143:128] and the data or argument in [127:0].
  logic [159:0] program_memory [PROGRAM_DEPTH];

  // Bench state
  logic [127:0] ucode_image [UCODE_WORDS];
  logic [255:0] pattern_image [PATTERN_WORDS];
  int          credits_returned = 0;
  int          beats_sent = 0;
  int          reset_low_cycles = 0;
  int          release_cycles = 0;
  logic        reset_seen = 1'b0;
  logic        first_credit_seen = 1'b0;
  int          bubble_percent = 0;
  int          drain_percent = 100;
  int          egress_depth = 8;
  logic        egress_hold = 1'b0;
  int unsigned hold_cycles = 0;
  logic        idle_active = 1'b0;
  logic        push_valid = 1'b0;
  logic [7:0]  push_session = '0;
  int unsigned push_index = 0;
  int unsigned data_index = 0;
  int unsigned bench_errors = 0;
  logic        measure_enable = 1'b0;
  int          measure_sessions = 0;
  int unsigned random_state = 1;
  logic        within_active = 1'b0;
  int unsigned within_start = 0;
  int unsigned within_cycles = 0;
  logic        timed_valid = 1'b0;
  logic [7:0]  timed_session = '0;
  int unsigned timed_cycles = 0;
  logic        timed_span = 1'b0;
  logic        packet_valid = 1'b0;
  logic [7:0]  packet_session = '0;
  logic        packet_set = 1'b0;
  int unsigned packet_blocks = 0;
  int unsigned packet_resident = 0;
  int unsigned packet_sessions = 0;

  // Scoreboard, stop model and monitors
  int unsigned outstanding;
  int unsigned received;
  int unsigned scoreboard_errors;
  int          egress_occupancy;
  int unsigned egress_errors;
  int unsigned window_results;
  int unsigned window_first;
  int unsigned window_last;
  int unsigned timing_checked;
  int unsigned timing_waiting;
  int unsigned timing_errors;
  int unsigned packet_waiting;
  int unsigned packet_errors;

  result_scoreboard scoreboard (
    .clk          (clk),
    .rst_n        (stop_rst_n),
    .cycle        (cycle),
    .push_valid   (push_valid),
    .push_session (push_session),
    .push_index   (push_index),
    .egr_valid    (egr_valid),
    .egr_data     (egr_data),
    .egr_sb       (egr_sb),
    .outstanding  (outstanding),
    .received     (received),
    .errors       (scoreboard_errors)
  );

  egress_stop stop (
    .clk           (clk),
    .rst_n         (stop_rst_n),
    .cycle         (cycle),
    .depth         (egress_depth),
    .hold          (egress_hold),
    .drain_percent (drain_percent),
    .egr_valid     (egr_valid),
    .egr_credit    (stop_credit),
    .occupancy     (egress_occupancy),
    .errors        (egress_errors)
  );

  interval_monitor interval (
    .clk            (clk),
    .rst_n          (stop_rst_n),
    .cycle          (cycle),
    .enable         (measure_enable),
    .sessions       (measure_sessions),
    .egr_valid      (egr_valid),
    .egr_sb         (egr_sb),
    .window_results (window_results),
    .window_first   (window_first),
    .window_last    (window_last)
  );

  result_timing timing (
    .clk            (clk),
    .rst_n          (stop_rst_n),
    .cycle          (cycle),
    .expect_valid   (timed_valid),
    .expect_session (timed_session),
    .expect_cycles  (timed_cycles),
    .expect_span    (timed_span),
    .ing_valid      (ing_valid),
    .ing_sb         (ing_sb),
    .egr_valid      (egr_valid),
    .egr_sb         (egr_sb),
    .checked        (timing_checked),
    .waiting        (timing_waiting),
    .errors         (timing_errors)
  );

  packet_monitor packets (
    .clk             (clk),
    .rst_n           (stop_rst_n),
    .cycle           (cycle),
    .expect_valid    (packet_valid),
    .expect_session  (packet_session),
    .expect_set      (packet_set),
    .expect_blocks   (packet_blocks),
    .expect_resident (packet_resident),
    .expect_sessions (packet_sessions),
    .ing_valid       (ing_valid),
    .ing_sb          (ing_sb),
    .egr_valid       (egr_valid),
    .egr_sb          (egr_sb),
    .waiting         (packet_waiting),
    .errors          (packet_errors)
  );

  watchdog guard (
    .clk         (clk),
    .cycle       (cycle),
    .activity    (ing_valid | egr_valid | idle_active | ~rst_n),
    .outstanding (outstanding),
    .stall_limit (STALL_LIMIT),
    .cycle_limit (max_cycles)
  );

  // Report a bench error
  task automatic fail(input string message);
    bench_errors++;
    if (bench_errors <= error_print_limit) $display("error: cycle %0d: %s", cycle, message);
  endtask

  // Draw a pseudo-random word
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // The program drives and samples the tile at the falling edge, so the
  // tile sees every change at the next rising edge.
  task automatic tick();
    @(negedge clk);

    // Track reset and release
    if (!rst_n) begin
      reset_low_cycles++;
      release_cycles = 0;
      first_credit_seen = 1'b0;
      if (reset_low_cycles > RESET_SETTLE) begin
        reset_seen = 1'b1;
        if (ing_credit) fail($sformatf("ing_credit pulse in cycle %0d of reset", reset_low_cycles));
        if (egr_valid) fail($sformatf("egr_valid in cycle %0d of reset", reset_low_cycles));
      end
    end else begin
      reset_low_cycles = 0;
      release_cycles++;
    end

    // Check for unknown outputs
    if (reset_seen && $isunknown({ing_credit, egr_valid})) fail("ing_credit or egr_valid unknown after reset");

    // Count ingress credits
    if (rst_n && reset_seen && ing_credit) begin
      credits_returned++;
      if (!first_credit_seen) begin
        first_credit_seen = 1'b1;
        $display("bench: first ingress credit in cycle %0d after reset release", release_cycles);
        if (release_cycles <= CREDIT_QUIET_CYCLES) begin
          fail($sformatf("ingress credit in cycle %0d after reset release, before the stop may leave reset",
                         release_cycles));
        end
      end
      if (credits_returned - beats_sent > INGRESS_ENTRIES) begin
        fail($sformatf("%0d ingress credits held, more than the %0d buffer entries",
                       credits_returned - beats_sent, INGRESS_ENTRIES));
      end
    end

    // End a timed hold of the egress credits
    if (hold_cycles != 0) begin
      hold_cycles--;
      if (hold_cycles == 0) begin
        egress_hold = 1'b0;
        $display("bench: egress credits released at cycle %0d", cycle);
      end
    end

    // Drive idle values
    ing_valid = 1'b0;
    ing_sb = 16'(next_random());
    ing_data = {next_random(), next_random(), next_random(), next_random()};
    push_valid = 1'b0;
    timed_valid = 1'b0;
    packet_valid = 1'b0;
    early_egress_credit = 1'b0;
  endtask

  // Decide a bubble
  function automatic logic bubble();
    return bubble_percent > 0 && (next_random() % 100) < bubble_percent;
  endfunction

  // Send one ingress beat
  task automatic send_beat(input logic [15:0] sb, input logic [127:0] data);
    while (credits_returned - beats_sent <= 0 || bubble()) tick();
    ing_valid = 1'b1;
    ing_sb = sb;
    ing_data = data;
    beats_sent++;
    if (sb[11:8] == 4'(TYPE_DATA)) begin
      push_valid = 1'b1;
      push_session = sb[7:0];
      push_index = data_index;
      data_index++;
    end
    tick();
  endtask

  // Wait idle cycles
  task automatic idle(input int cycles);
    idle_active = 1'b1;
    repeat (cycles) tick();
    idle_active = 1'b0;
  endtask

  // Wait for every result
  task automatic drain();
    while (outstanding != 0) tick();
    $display("bench: drained at cycle %0d, %0d results", cycle, received);

    // Check a time limit set before the last beats
    if (within_active) begin
      within_active = 1'b0;
      $display("bench: drained %0d cycles after the timed beats began, limit %0d", cycle - within_start,
               within_cycles);
      if (cycle - within_start > within_cycles) begin
        fail($sformatf("results took %0d cycles, more than %0d", cycle - within_start, within_cycles));
      end
    end
  endtask

  // Apply a reset
  task automatic apply_reset(input int length, input logic early_beat, input logic early_credit,
                             input logic [15:0] early_sb);
    string accesses;

    accesses = "";
    if (early_beat) accesses = {accesses, ", ingress beat in the first cycle after it"};
    if (early_credit) accesses = {accesses, ", egress credit in the first cycle after it"};
    $display("bench: reset for %0d cycles at cycle %0d%s", length, cycle, accesses);
    rst_n = 1'b0;
    stop_rst_n = 1'b0;
    credits_returned = 0;
    beats_sent = 0;
    repeat (length) tick();
    rst_n = 1'b1;
    stop_rst_n = 1'b1;

    // Access in the first cycle after reset
    if (early_beat) begin
      ing_valid = 1'b1;
      ing_sb = early_sb;
    end
    if (early_credit) early_egress_credit = 1'b1;
    tick();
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

  // Close the run
  task automatic finish_run();
    int unsigned total_errors;
    real interval_cycles;

    drain();
    idle(400);

    // Report the block interval
    if (measure_enable) begin
      if (window_results < 2) begin
        fail($sformatf("measurement window holds %0d results", window_results));
      end else begin
        interval_cycles = real'(window_last - window_first) / real'(window_results - 1);
        $display("bench: window of %0d results from cycle %0d to %0d", window_results, window_first,
                 window_last);
        $display("FIGURE block_interval_cycles %0.3f", interval_cycles);
      end
    end
    packets.report();
    $display("FIGURE cycles %0d", cycle);

    // Give the verdict
    if (timing_checked != 0) $display("bench: %0d result times checked", timing_checked);
    if (timing_waiting != 0) fail($sformatf("%0d timed blocks gave no result", timing_waiting));
    if (packet_waiting != 0) fail($sformatf("%0d packets did not finish", packet_waiting));
    total_errors = bench_errors + scoreboard_errors + egress_errors + timing_errors + packet_errors;
    $display("bench: %0d results checked, %0d errors", received, total_errors);
    if (total_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", total_errors);
    $finish;
  endtask

  // Run the program
  initial begin : main
    int unsigned pc;
    logic [159:0] line;
    int operation;
    logic [127:0] data;
    logic [15:0] sb;
    string vectors;
    int stimulus_file;

    // Read the run's files
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test given");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("error_limit=%d", error_print_limit));
    random_state = (seed * 32'h9e3779b9) ^ 32'h5bd1e995;
    if (random_state == 0) random_state = 1;

    // Take the vectors from the folder that +vectors names
    // A missing file would read as an empty program, which passes, so it fails here.
    vectors = "tb/vectors";
    void'($value$plusargs("vectors=%s", vectors));
    stimulus_file = $fopen({vectors, "/", test_name, ".stim.hex"}, "r");
    if (stimulus_file == 0) begin
      $display("BENCH FAIL no file %s/%s.stim.hex", vectors, test_name);
      $finish;
    end
    $fclose(stimulus_file);
    $readmemh({vectors, "/", test_name, ".stim.hex"}, program_memory);
    $readmemh("ucode/ucode.hex", ucode_image);
    $readmemh("ucode/patterns.hex", pattern_image);
    $display("bench: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // Step through the operations
    pc = 0;
    operation = OP_BEAT;
    while (operation != OP_END) begin
      line = program_memory[pc];
      pc++;
      operation = int'(line[151:144]);
      sb = line[143:128];
      data = line[127:0];
      case (operation)
        OP_BEAT: send_beat(sb, data);
        OP_IDLE: idle(int'(data[31:0]));
        OP_DRAIN: drain();
        OP_RESET: apply_reset(int'(data[31:0]), data[32], data[33], sb);
        OP_CONFIG: load_config();
        OP_HOLD: begin
          egress_hold = data[0];
          hold_cycles = data[0] ? data[63:32] : 0;
          $display("bench: egress credits %s at cycle %0d", data[0] ? "withheld" : "released", cycle);
        end
        OP_PACE: begin
          bubble_percent = int'(data[7:0]);
          drain_percent = int'(data[15:8]);
        end
        OP_DEPTH: egress_depth = int'(data[7:0]);
        OP_CREDITS: begin
          if (credits_returned - beats_sent != int'(data[7:0])) begin
            fail($sformatf("%0d ingress credits held, expected %0d", credits_returned - beats_sent,
                           data[7:0]));
          end
        end
        OP_HELD: begin
          if (egress_occupancy != int'(data[7:0])) begin
            fail($sformatf("%0d beats in the stop while credits are withheld, expected %0d",
                           egress_occupancy, data[7:0]));
          end
        end
        OP_MEASURE: begin
          measure_enable = 1'b1;
          measure_sessions = int'(data[8:0]);
        end
        OP_WITHIN: begin
          within_active = 1'b1;
          within_start = cycle;
          within_cycles = int'(data[31:0]);
        end
        OP_TIMED: begin
          timed_valid = 1'b1;
          timed_session = sb[7:0];
          timed_cycles = data[31:0];
          timed_span = data[32];
        end
        OP_PACKET: begin
          packet_valid = 1'b1;
          packet_session = sb[7:0];
          packet_set = sb[8];
          packet_blocks = int'(data[15:0]);
          packet_resident = int'(data[47:32]);
          packet_sessions = int'(data[63:48]);
        end
        OP_END: finish_run();
        default: begin
          $display("BENCH FAIL unknown operation %0d at program line %0d", operation, pc - 1);
          $finish;
        end
      endcase
    end
  end

endmodule
