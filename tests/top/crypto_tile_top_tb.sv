// Top-level pieces testbench
`timescale 1ns/1ps

module crypto_tile_top_tb;

  localparam int unsigned RESET_CYCLES = 12;
  localparam int unsigned MERGE_LIMIT = 5;
  localparam int unsigned MERGE_ENTRIES = 6;

  logic         clk;
  logic         rst_n;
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

  // Partition outputs driven by the testbench
  logic         in_credit_drive;
  logic         done_credit_drive;
  logic [3:0]   rsp_valid_drive;
  logic [127:0] rsp_data_drive [4];
  logic [14:0]  rsp_ctrl_drive [4];
  logic [3:0]   req_credit_drive;
  logic [3:2]   dispatch_valid_drive;

  int edge_count;
  int errors;
  int ing_credit_count;
  int first_ing_credit_edge;
  int in_beats;
  int done_beats;
  int egr_beats;
  int rsp_credit_count [4];
  logic [127:0] in_data_log [64];
  logic [15:0]  in_sb_log [64];
  logic [1:0]   in_kind_log [64];
  int           in_edge_log [64];
  logic [127:0] done_data_log [64];
  logic [16:0]  done_ctrl_log [64];
  int           done_edge_log [64];
  logic [127:0] egr_data_log [64];
  logic [15:0]  egr_sb_log [64];
  int           egr_edge_log [64];
  bit           auto_in_credit;
  bit           in_credit_next;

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

  initial clk = 1'b0;

  always #0.625 clk = ~clk;

  // Drive the partition outputs
  // The partitions are port-only stubs here, so their outputs are forced from the testbench.
  initial begin
    force dut.u_dispatch.in_credit   = in_credit_drive;
    force dut.u_dispatch.done_credit = done_credit_drive;
    force dut.u_dispatch.req2_valid  = dispatch_valid_drive[2];
    force dut.u_dispatch.req3_valid  = dispatch_valid_drive[3];
    force dut.u_engine_0.rsp_valid   = rsp_valid_drive[0];
    force dut.u_engine_1.rsp_valid   = rsp_valid_drive[1];
    force dut.u_engine_2.rsp_valid   = rsp_valid_drive[2];
    force dut.u_engine_3.rsp_valid   = rsp_valid_drive[3];
    force dut.u_engine_0.rsp_data    = rsp_data_drive[0];
    force dut.u_engine_1.rsp_data    = rsp_data_drive[1];
    force dut.u_engine_2.rsp_data    = rsp_data_drive[2];
    force dut.u_engine_3.rsp_data    = rsp_data_drive[3];
    force dut.u_engine_0.rsp_ctrl    = rsp_ctrl_drive[0];
    force dut.u_engine_1.rsp_ctrl    = rsp_ctrl_drive[1];
    force dut.u_engine_2.rsp_ctrl    = rsp_ctrl_drive[2];
    force dut.u_engine_3.rsp_ctrl    = rsp_ctrl_drive[3];
    force dut.u_engine_0.req_credit  = req_credit_drive[0];
    force dut.u_engine_1.req_credit  = req_credit_drive[1];
    force dut.u_engine_2.req_credit  = req_credit_drive[2];
    force dut.u_engine_3.req_credit  = req_credit_drive[3];
  end

  // Stop a hung run
  initial begin
    #20000;
    $display("FAIL watchdog expired at edge %0d", edge_count);
    $fatal(1, "BENCH FAIL");
  end

  // Advance one clock edge and record the outputs
  task automatic step();
    @(posedge clk);
    #0.1;
    edge_count++;
    if (ing_credit) begin
      if (ing_credit_count == 0) begin
        first_ing_credit_edge = edge_count;
      end
      ing_credit_count++;
    end
    if (dut.u_dispatch.in_valid) begin
      in_data_log[in_beats % 64] = dut.u_dispatch.in_data;
      in_sb_log[in_beats % 64]   = dut.u_dispatch.in_sb;
      in_kind_log[in_beats % 64] = dut.u_dispatch.in_kind;
      in_edge_log[in_beats % 64] = edge_count + 1;
      in_beats++;
    end
    if (dut.u_dispatch.done_valid) begin
      done_data_log[done_beats % 64] = dut.u_dispatch.done_data;
      done_ctrl_log[done_beats % 64] = dut.u_dispatch.done_ctrl;
      done_edge_log[done_beats % 64] = edge_count;
      done_beats++;
    end
    if (egr_valid) begin
      egr_data_log[egr_beats % 64] = egr_data;
      egr_sb_log[egr_beats % 64]   = egr_sb;
      egr_edge_log[egr_beats % 64] = edge_count;
      egr_beats++;
    end
    for (int k = 0; k < 4; k++) begin
      if (rsp_credit_bit(k)) begin
        rsp_credit_count[k]++;
      end
    end
    in_credit_drive = in_credit_next;
    in_credit_next  = auto_in_credit && dut.u_dispatch.in_valid;
    ing_valid       = 1'b0;
    egr_credit      = 1'b0;
    done_credit_drive    = 1'b0;
    rsp_valid_drive      = '0;
    req_credit_drive     = '0;
    dispatch_valid_drive = '0;
  endtask

  function automatic bit rsp_credit_bit(int k);
    case (k)
      0: return dut.u_engine_0.rsp_credit;
      1: return dut.u_engine_1.rsp_credit;
      2: return dut.u_engine_2.rsp_credit;
      default: return dut.u_engine_3.rsp_credit;
    endcase
  endfunction

  task automatic steps(int count);
    for (int i = 0; i < count; i++) begin
      step();
    end
  endtask

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("FAIL %s (edge %0d)", message, edge_count);
    end
  endtask

  // Present one ingress beat for the next edge
  task automatic send_beat(logic [3:0] beat_type, logic [7:0] session, logic [127:0] data);
    ing_valid = 1'b1;
    ing_sb    = {3'b000, 1'b0, beat_type, session};
    ing_data  = data;
  endtask

  // Give dispatch credits one per cycle
  task automatic give_in_credits(int count);
    for (int i = 0; i < count; i++) begin
      in_credit_drive = 1'b1;
      step();
    end
  endtask

  task automatic give_done_credits(int count);
    for (int i = 0; i < count; i++) begin
      done_credit_drive = 1'b1;
      step();
    end
  endtask

  task automatic give_egress_credits(int count);
    for (int i = 0; i < count; i++) begin
      egr_credit = 1'b1;
      step();
    end
  endtask

  // Present one response beat from an engine's output register
  task automatic respond(logic [1:0] engine, logic egress, logic [7:0] session, logic last, logic [127:0] data);
    rsp_valid_drive[engine] = 1'b1;
    rsp_data_drive[engine]  = data;
    rsp_ctrl_drive[engine]  = {last, 1'b1, 1'b0, egress, 3'd0, session};
  endtask

  function automatic logic [127:0] pattern(int seed);
    return {4{32'(seed) ^ 32'hA5C3_0F96}};
  endfunction

  initial begin
    int start_edge;
    int beats_before;
    int credits_before;
    int latency;
    int expected_engine;
    logic [14:0] ctrl;

    rst_n                = 1'b0;
    ing_valid            = 1'b0;
    ing_data             = '0;
    ing_sb               = '0;
    egr_credit           = 1'b0;
    scan_en              = 1'b0;
    scan_in              = '0;
    in_credit_drive      = 1'b0;
    in_credit_next       = 1'b0;
    auto_in_credit       = 1'b0;
    done_credit_drive    = 1'b0;
    rsp_valid_drive      = '0;
    req_credit_drive     = '0;
    dispatch_valid_drive = '0;
    for (int k = 0; k < 4; k++) begin
      rsp_data_drive[k] = '0;
      rsp_ctrl_drive[k] = '0;
    end

    // Reset
    $display("top: reset for %0d cycles", RESET_CYCLES);
    steps(RESET_CYCLES);
    check(ing_credit_count == 0 && !egr_valid, "no credit or egress beat in reset");
    rst_n = 1'b1;
    start_edge = edge_count + 1;
    ing_credit_count = 0;
    for (int k = 0; k < 4; k++) begin
      rsp_credit_count[k] = 0;
    end
    steps(60);

    // Check the initial credits
    $display("top: ingress credits after reset: %0d, first %0d cycles after rst_n rose", ing_credit_count, first_ing_credit_edge - start_edge);
    check(ing_credit_count == 8, "8 initial ingress credits");
    check(first_ing_credit_edge - start_edge == 16, "first ingress credit 16 cycles after rst_n rises");
    for (int k = 0; k < 4; k++) begin
      $display("top: engine %0d response credits after reset: %0d", k, rsp_credit_count[k]);
      check(rsp_credit_count[k] == MERGE_ENTRIES, $sformatf("%0d initial response credits", MERGE_ENTRIES));
    end
    check(in_beats == 0 && done_beats == 0 && egr_beats == 0, "no beats without traffic");
    check(scan_out == '0, "scan outputs low with the stubs");

    // Hold a beat without a dispatch credit
    $display("top: ingress beat held without dispatch credit");
    ing_credit_count = 0;
    send_beat(4'd0, 8'h11, pattern(1));
    steps(10);
    check(in_beats == 0, "beat waits for a dispatch credit");
    check(ing_credit_count == 0, "waiting beat keeps its ingress credit");
    give_in_credits(1);
    steps(3);
    check(in_beats == 1 && in_data_log[0] == pattern(1) && in_sb_log[0][7:0] == 8'h11, "buffered beat sent after the credit");
    check(ing_credit_count == 1, "sent beat returns its ingress credit");

    // Measure the bypass latency
    give_in_credits(3);
    steps(2);
    beats_before = in_beats;
    send_beat(4'd0, 8'h22, pattern(2));
    start_edge = edge_count;
    steps(6);
    latency = in_edge_log[beats_before % 64] - start_edge;
    $display("top: bypass latency, pin to dispatch input register: %0d cycles", latency);
    check(in_beats == beats_before + 1, "bypass beat sent once");
    check(latency == 2, "bypass latency of 2 cycles");
    check(in_kind_log[beats_before % 64] == 2'd0 && in_data_log[beats_before % 64] == pattern(2), "bypass beat kind and data");

    // Decode every defined type
    $display("top: configuration decode of types 0 to 6");
    auto_in_credit = 1'b1;
    beats_before = in_beats;
    for (int t = 0; t <= 6; t++) begin
      send_beat(4'(t), 8'(t), pattern(10 + t));
      step();
    end
    steps(16);
    check(in_beats == beats_before + 7, "7 configuration and data beats sent");
    for (int t = 0; t <= 6; t++) begin
      logic [1:0] expected_kind;
      expected_kind = t == 0 ? 2'd0 : (t <= 4 ? 2'd1 : 2'd2);
      check(in_kind_log[(beats_before + t) % 64] == expected_kind, $sformatf("kind of type %0d", t));
      check(in_data_log[(beats_before + t) % 64] == pattern(10 + t), $sformatf("data of type %0d", t));
    end

    // Drop reserved beats
    $display("top: reserved types dropped");
    beats_before   = in_beats;
    credits_before = ing_credit_count;
    for (int t = 7; t <= 15; t++) begin
      send_beat(4'(t), 8'h33, pattern(20 + t));
      step();
    end
    steps(6);
    check(in_beats == beats_before, "reserved beats never reach dispatch");
    check(ing_credit_count == credits_before + 9, "reserved beats return their credits");
    send_beat(4'd0, 8'h44, pattern(3));
    steps(5);
    check(in_beats == beats_before + 1 && in_data_log[beats_before % 64] == pattern(3), "dispatch credits kept across drops");

    // Fill the buffer with a dropped beat inside
    $display("top: full buffer drains in order with a dropped beat inside");
    auto_in_credit = 1'b0;
    steps(4);
    give_in_credits(4 - int'(dut.u_ingress_buffer.dispatch_credits));
    steps(1);
    beats_before   = in_beats;
    credits_before = ing_credit_count;
    for (int i = 0; i < 12; i++) begin
      send_beat(i == 6 ? 4'd9 : 4'd0, 8'(i), pattern(40 + i));
      step();
    end
    steps(4);
    check(in_beats == beats_before + 4, "only the credited beats sent");
    check(ing_credit_count == credits_before + 4, "credits returned for the sent beats only");
    give_in_credits(4);
    steps(4);
    check(in_beats == beats_before + 8, "four more beats sent past the dropped one");
    check(ing_credit_count == credits_before + 9, "the dropped beat returns its credit from the buffer");
    give_in_credits(4);
    steps(4);
    check(in_beats == beats_before + 11, "buffered beats sent after credits return");
    check(ing_credit_count == credits_before + 12, "every entry returns its credit");
    for (int i = 0, j = 0; i < 12; i++) begin
      if (i != 6) begin
        check(in_data_log[(beats_before + j) % 64] == pattern(40 + i), $sformatf("order of buffered beat %0d", i));
        j++;
      end
    end

    // Measure the merge latency of every engine
    $display("top: merge latency");
    give_done_credits(8);
    give_egress_credits(4);
    steps(2);
    for (int k = 0; k < 4; k++) begin
      beats_before   = egr_beats;
      credits_before = rsp_credit_count[k];
      respond(2'(k), 1'b1, 8'(8'h50 + k), k[0], pattern(60 + k));
      start_edge = edge_count;
      steps(8);
      latency = egr_edge_log[beats_before % 64] - start_edge;
      $display("top: engine %0d output register to egress pins: %0d cycles", k, latency);
      check(egr_beats == beats_before + 1, "egress beat sent once");
      check(latency >= 1 && latency <= MERGE_LIMIT, "merge latency within the limit");
      check(egr_data_log[beats_before % 64] == pattern(60 + k), "egress data");
      check(egr_sb_log[beats_before % 64] == {3'b000, k[0], 4'd0, 8'(8'h50 + k)}, "egress sideband");
      ctrl = {k[0], 1'b1, 1'b0, 1'b1, 3'd0, 8'(8'h50 + k)};
      check(done_ctrl_log[(done_beats - 1) % 64] == {2'(k), ctrl}, "done control carries engine and response control");
      check(done_data_log[(done_beats - 1) % 64] == pattern(60 + k), "done data");
      check(rsp_credit_count[k] == credits_before + 1, "freed merge entry returns its credit");
    end

    // Hold an egress beat without an egress credit
    $display("top: credit gating");
    beats_before = done_beats;
    respond(0, 1'b1, 8'h60, 1'b0, pattern(70));
    step();
    respond(1, 1'b0, 8'h61, 1'b0, pattern(71));
    steps(10);
    check(egr_beats == 4, "egress beat waits for an egress credit");
    check(done_beats == beats_before + 1 && done_ctrl_log[beats_before % 64][16:15] == 2'd1, "chaining beat passes on a done credit alone");
    give_egress_credits(1);
    steps(8);
    check(egr_beats == 5 && egr_data_log[4] == pattern(70), "egress beat leaves once the credit arrives");
    check(done_beats == beats_before + 2, "done beat of the egress result");

    // Hold every beat without a done credit
    give_egress_credits(4);
    steps(4);
    beats_before = done_beats;
    for (int i = 0; i < 3; i++) begin
      respond(2, 1'b1, 8'h70, 1'b0, pattern(80 + i));
      step();
    end
    steps(10);
    check(done_beats == beats_before + 2, "beats leave only with done credits");
    check(egr_beats == 7, "egress waits for the done credit too");
    give_done_credits(1);
    steps(8);
    check(done_beats == beats_before + 3 && egr_beats == 8, "last beat leaves after the done credit");

    // Rotate the grant
    $display("top: round-robin order");
    give_done_credits(8);
    give_egress_credits(8);
    steps(2);
    beats_before = done_beats;
    for (int k = 0; k < 4; k++) begin
      respond(2'(k), 1'b0, 8'(k), 1'b0, pattern(90 + k));
    end
    step();
    for (int k = 0; k < 4; k++) begin
      respond(2'(k), 1'b0, 8'(k), 1'b0, pattern(94 + k));
    end
    steps(12);
    check(done_beats == beats_before + 8, "8 merged beats");
    expected_engine = int'(done_ctrl_log[beats_before % 64][16:15]);
    for (int i = 0; i < 8; i++) begin
      check(done_ctrl_log[(beats_before + i) % 64][16:15] == 2'(expected_engine + i), $sformatf("round-robin turn %0d", i));
      check(done_edge_log[(beats_before + i) % 64] == done_edge_log[beats_before % 64] + i, "one merged beat a cycle");
    end

    // Station the far pair
    $display("top: far-pair stations");
    dispatch_valid_drive[2] = 1'b1;
    step();
    check(dut.u_engine_2.req_valid, "far request one station later");
    step();
    check(!dut.u_engine_2.req_valid, "far request held for one cycle only");
    req_credit_drive[3] = 1'b1;
    step();
    check(dut.u_dispatch.req3_credit, "far credit one station later");
    step();
    check(!dut.u_dispatch.req3_credit, "far credit held for one cycle only");

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("top: %0d checks failed", errors);
      $fatal(1, "BENCH FAIL");
    end
  end

endmodule
