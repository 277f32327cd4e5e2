// Latency monitor testbench
`timescale 1ns / 1ps

module latency_tb;

  localparam int ENGINES = 4;

  // Request and result fields
  localparam int KIND_BLOCK = 0;
  localparam int CIPHER_AES128 = 0;

  crypto_tile_tb bench ();

  // Tap the engines' port registers
  logic [ENGINES-1:0]       req_valid;
  logic [ENGINES-1:0][35:0] req_ctrl;
  logic [ENGINES-1:0]       rsp_valid;
  logic [ENGINES-1:0][14:0] rsp_ctrl;

  assign req_valid[0] = bench.dut.u_engine_0.probe.req_valid;
  assign req_valid[1] = bench.dut.u_engine_1.probe.req_valid;
  assign req_valid[2] = bench.dut.u_engine_2.probe.req_valid;
  assign req_valid[3] = bench.dut.u_engine_3.probe.req_valid;
  assign req_ctrl[0] = bench.dut.u_engine_0.probe.req_ctrl;
  assign req_ctrl[1] = bench.dut.u_engine_1.probe.req_ctrl;
  assign req_ctrl[2] = bench.dut.u_engine_2.probe.req_ctrl;
  assign req_ctrl[3] = bench.dut.u_engine_3.probe.req_ctrl;
  assign rsp_valid[0] = bench.dut.u_engine_0.probe.rsp_valid;
  assign rsp_valid[1] = bench.dut.u_engine_1.probe.rsp_valid;
  assign rsp_valid[2] = bench.dut.u_engine_2.probe.rsp_valid;
  assign rsp_valid[3] = bench.dut.u_engine_3.probe.rsp_valid;
  assign rsp_ctrl[0] = bench.dut.u_engine_0.probe.rsp_ctrl;
  assign rsp_ctrl[1] = bench.dut.u_engine_1.probe.rsp_ctrl;
  assign rsp_ctrl[2] = bench.dut.u_engine_2.probe.rsp_ctrl;
  assign rsp_ctrl[3] = bench.dut.u_engine_3.probe.rsp_ctrl;

  // Limits
  int ingress_limit = 9;
  int egress_limit = 5;
  int engine_limit = 64;

  initial begin
    void'($value$plusargs("ingress_limit=%d", ingress_limit));
    void'($value$plusargs("egress_limit=%d", egress_limit));
    void'($value$plusargs("engine_limit=%d", engine_limit));
  end

  // Measurement state
  int unsigned cycle = 0;
  int          outstanding = 0;
  logic        armed = 1'b0;
  logic [7:0]  armed_session = '0;
  int          armed_engine = -1;
  logic        lone_chained = 1'b0;
  int unsigned pin_cycle = 0;
  int unsigned engine_in_cycle = 0;
  int unsigned engine_out_cycle = 0;
  logic        engine_out_seen = 1'b0;
  int          worst_ingress [ENGINES];
  int          worst_egress = -1;
  int          worst_engine = -1;
  int          blocks_measured = 0;

  initial begin
    for (int engine = 0; engine < ENGINES; engine++) worst_ingress[engine] = -1;
  end

  // A block is measured only when it enters an empty tile and leaves it
  // before the next block arrives. Events are taken at the rising edge
  // after the register that shows them has captured them.
  always @(posedge bench.clk) begin
    int now_outstanding;

    cycle <= cycle + 1;
    now_outstanding = outstanding;
    if (!bench.rst_n) begin
      armed <= 1'b0;
      now_outstanding = 0;
    end else begin

      // Take a block at the ingress pins
      if (bench.ing_valid && bench.ing_sb[11:8] == 4'd0) begin
        if (now_outstanding == 0 && !armed) begin
          armed <= 1'b1;
          armed_session <= bench.ing_sb[7:0];
          armed_engine <= -1;
          engine_out_seen <= 1'b0;
          pin_cycle <= cycle;
        end else begin
          armed <= 1'b0;
        end
        now_outstanding++;
      end

      // Find the block in an engine's input register
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (armed && armed_engine < 0 && req_valid[engine] && int'(req_ctrl[engine][2:0]) == KIND_BLOCK
            && req_ctrl[engine][10:3] == armed_session) begin
          armed_engine <= engine;
          engine_in_cycle <= cycle - 1;
          lone_chained <= int'(req_ctrl[engine][16:14]) == CIPHER_AES128 && req_ctrl[engine][20]
                          && !req_ctrl[engine][19];
          if (int'(cycle - pin_cycle) > worst_ingress[engine]) worst_ingress[engine] <= int'(cycle - pin_cycle);
        end
      end

      // Find its result in the engine's output register
      if (armed && armed_engine >= 0 && !engine_out_seen && rsp_valid[armed_engine]
          && rsp_ctrl[armed_engine][11] && rsp_ctrl[armed_engine][7:0] == armed_session) begin
        engine_out_seen <= 1'b1;
        engine_out_cycle <= cycle - 1;
        if (lone_chained && int'(cycle - 1 - engine_in_cycle) > worst_engine) begin
          worst_engine <= int'(cycle - 1 - engine_in_cycle);
        end
      end

      // Take the result at the egress pins
      if (bench.egr_valid) begin
        if (armed && engine_out_seen && bench.egr_sb[7:0] == armed_session) begin
          if (int'(cycle - 1 - engine_out_cycle) > worst_egress) worst_egress <= int'(cycle - 1 - engine_out_cycle);
          blocks_measured <= blocks_measured + 1;
          armed <= 1'b0;
        end
        now_outstanding--;
      end
    end
    outstanding <= now_outstanding;
  end

  // Report the worst cases
  final begin
    int worst_far;
    int failures;

    failures = 0;
    worst_far = -1;
    for (int engine = 0; engine < ENGINES; engine++) begin
      $display("latency: engine %0d worst ingress %0d cycles", engine, worst_ingress[engine]);
      if (worst_ingress[engine] < 0) begin
        $display("latency: engine %0d received no uncontended block", engine);
        failures++;
      end
      if (worst_ingress[engine] > worst_far) worst_far = worst_ingress[engine];
    end
    $display("latency: %0d uncontended blocks measured", blocks_measured);
    $display("FIGURE latency_ingress_cycles %0d", worst_far);
    $display("FIGURE latency_egress_cycles %0d", worst_egress);
    $display("FIGURE latency_engine_cycles %0d", worst_engine);

    // Judge against the limits
    if (worst_far > ingress_limit) begin
      $display("latency: ingress %0d cycles exceeds the limit of %0d", worst_far, ingress_limit);
      failures++;
    end
    if (worst_egress < 0 || worst_egress > egress_limit) begin
      $display("latency: egress %0d cycles against the limit of %0d", worst_egress, egress_limit);
      failures++;
    end
    if (worst_engine < 0 || worst_engine > engine_limit) begin
      $display("latency: lone chained AES-128 block %0d engine cycles against the limit of %0d", worst_engine,
               engine_limit);
      failures++;
    end
    if (failures == 0) $display("LATENCY PASS");
    else $display("LATENCY FAIL %0d checks", failures);
  end

endmodule
