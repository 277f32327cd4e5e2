// Packet time monitor
module packet_monitor (
  input  logic         clk,
  input  logic         rst_n,
  input  int unsigned  cycle,
  input  logic         expect_valid,
  input  logic [7:0]   expect_session,
  input  logic         expect_set,
  input  int unsigned  expect_blocks,
  input  int unsigned  expect_resident,
  input  int unsigned  expect_sessions,
  input  logic         ing_valid,
  input  logic [15:0]  ing_sb,
  input  logic         egr_valid,
  input  logic [15:0]  egr_sb,
  output int unsigned  waiting,
  output int unsigned  errors
);

  // A packet is counted from its first block at the ingress pins to its last result at the egress pins
  typedef struct {
    logic [7:0]  session;
    logic        set;
    int unsigned blocks;
    int unsigned resident;
    int unsigned sent;
    int unsigned results;
    logic        started;
  } packet_t;

  packet_t     packets [$];
  int unsigned packet_count [2];
  int unsigned block_count [2];
  int unsigned cycle_sum [2];
  int unsigned key_loads [2];
  int unsigned session_count [2];

  initial begin
    waiting = 0;
    errors = 0;
    for (int set = 0; set < 2; set++) begin
      packet_count[set] = 0;
      block_count[set] = 0;
      cycle_sum[set] = 0;
      key_loads[set] = 0;
      session_count[set] = 0;
    end
  end

  always @(posedge clk) begin
    packet_t packet;
    int      found;

    if (!rst_n) begin
      if (packets.size() != 0) begin
        errors++;
        $display("error: cycle %0d: reset drops %0d packets", cycle, packets.size());
      end
      packets.delete();
    end else begin

      // Arm the session's next packet
      if (expect_valid) begin
        packet.session = expect_session;
        packet.set = expect_set;
        packet.blocks = expect_blocks;
        packet.resident = expect_resident;
        packet.sent = 0;
        packet.results = 0;
        packet.started = 1'b0;
        packets.push_back(packet);
        session_count[expect_set] = expect_sessions;
      end

      // Start it at its first block
      if (ing_valid && ing_sb[11:8] == 4'd0) begin
        foreach (packets[i]) begin
          if (!packets[i].started && packets[i].session == ing_sb[7:0]) begin
            packets[i].started = 1'b1;
            packets[i].sent = cycle;
          end
        end
      end

      // Count its results, and take its time at the last
      // A first result later than a resident block's shows a key load.
      if (egr_valid && egr_sb[11:8] == 4'd0) begin
        found = -1;
        foreach (packets[i]) begin
          if (found < 0 && packets[i].started && packets[i].session == egr_sb[7:0]) found = i;
        end
        if (found >= 0) begin
          packets[found].results++;
          if (packets[found].results == 1 && cycle - packets[found].sent > packets[found].resident) begin
            key_loads[packets[found].set]++;
          end
          if (packets[found].results == packets[found].blocks) begin
            packet = packets[found];
            packets.delete(found);
            packet_count[packet.set]++;
            block_count[packet.set] += packet.blocks;
            cycle_sum[packet.set] += cycle - packet.sent;
          end
        end
      end
    end
    waiting = packets.size();
  end

  // Print the figures of each workload
  // The first workload's figures have the plain names, the second's name its session count.
  task automatic report();
    string suffix;
    for (int set = 0; set < 2; set++) begin
      if (block_count[set] != 0) begin
        suffix = (set == 0) ? "" : $sformatf("_%0d_sessions", session_count[set]);
        $display("bench: %0d packets of %0d sessions, %0d blocks in %0d cycles, %0d answered later than resident",
                 packet_count[set], session_count[set], block_count[set], cycle_sum[set], key_loads[set]);
        $display("FIGURE packet_block_interval_cycles%s %0.3f", suffix, real'(cycle_sum[set]) / real'(block_count[set]));
        $display("FIGURE packet_key_loads%s %0d", suffix, key_loads[set]);
      end
    end
  endtask

endmodule
