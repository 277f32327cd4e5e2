// Egress NoC stop model
module egress_stop (
  input  logic        clk,
  input  logic        rst_n,
  input  int unsigned cycle,
  input  int          depth,
  input  logic        hold,
  input  int          drain_percent,
  input  logic        egr_valid,
  output logic        egr_credit,
  output int          occupancy,
  output int unsigned errors
);

  // The stop leaves reset 8 cycles after rst_n rises, the latest that the
  // specification allows, and then returns one credit per buffer entry.
  localparam int RELEASE_DELAY = 8;

  int          pending_credits;
  int          release_cycles;
  int unsigned credits_given;
  int unsigned beats_taken;
  int unsigned random_state;

  int unsigned error_print_limit = 20;

  initial begin
    int unsigned seed;

    egr_credit = 1'b0;
    occupancy = 0;
    errors = 0;
    void'($value$plusargs("error_limit=%d", error_print_limit));
    pending_credits = 0;
    release_cycles = 0;
    credits_given = 0;
    beats_taken = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = (seed * 32'h85ebca6b) ^ 32'hc2b2ae35;
    if (random_state == 0) random_state = 1;
  end

  // Draw a pseudo-random word
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always @(posedge clk) begin
    int next_occupancy;
    int next_pending;

    // Clear the port while reset is asserted
    if (!rst_n) begin
      occupancy <= 0;
      pending_credits <= 0;
      release_cycles <= 0;
      credits_given <= 0;
      beats_taken <= 0;
      egr_credit <= 1'b0;
    end else begin
      next_occupancy = occupancy;
      next_pending = pending_credits;
      release_cycles <= release_cycles + 1;

      // Take a beat
      if (egr_valid) begin
        next_occupancy++;
        beats_taken <= beats_taken + 1;
        if (beats_taken + 1 > credits_given) begin
          errors++;
          if (errors <= error_print_limit) begin
            $display("error: cycle %0d: egress beat %0d sent with %0d credits given", cycle, beats_taken + 1,
                     credits_given);
          end
        end
        if (next_occupancy > depth) begin
          errors++;
          if (errors <= error_print_limit) $display("error: cycle %0d: egress buffer overflow", cycle);
        end
      end

      // Return the initial credits
      if (release_cycles == RELEASE_DELAY) next_pending += depth;

      // Drain one entry
      if (!hold && occupancy > 0 && (next_random() % 100) < drain_percent) begin
        next_occupancy--;
        next_pending++;
      end

      // Pulse one credit
      if (next_pending > 0) begin
        egr_credit <= 1'b1;
        next_pending--;
        credits_given <= credits_given + 1;
      end else begin
        egr_credit <= 1'b0;
      end
      occupancy <= next_occupancy;
      pending_credits <= next_pending;
    end
  end

endmodule
