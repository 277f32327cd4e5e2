// Forwarding register of chaining updates
module dispatch_forwarding (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [7:0]   lookup_session,
  output logic         match_valid,
  output logic [127:0] match_value,
  input  logic         push_valid,
  input  logic [7:0]   push_session,
  input  logic [127:0] push_value,
  input  logic         push_from_done,
  input  logic         write_cycle,
  output logic         write_valid,
  output logic [7:0]   write_session,
  output logic [127:0] write_value,
  output logic         room,
  output logic         done_written
);

  logic         newer_valid;
  logic         newer_pending;
  logic         newer_from_done;
  logic [7:0]   newer_session;
  logic [127:0] newer_value;
  logic         older_valid;
  logic         older_pending;
  logic         older_from_done;
  logic [7:0]   older_session;
  logic [127:0] older_value;
  logic         write_older;
  logic         write_newer;
  logic         newer_match;
  logic         older_match;
  logic         newer_match_q;
  logic         older_match_q;

  // Compare the lookup session in C3 and follow a push into C4
  // Only a push from the done queue or a context write can come in the lookup
  // cycle, and it shifts the entries, so the registered matches shift with them.
  assign newer_match = newer_valid && (newer_session == lookup_session);
  assign older_match = older_valid && (older_session == lookup_session);

  always_ff @(posedge clk) begin
    if (push_valid) begin
      newer_match_q <= (push_session == lookup_session);
      older_match_q <= newer_match;
    end else begin
      newer_match_q <= newer_match;
      older_match_q <= older_match;
    end
  end

  // Select the newest matching value in C4
  assign match_valid = newer_match_q || older_match_q;
  assign match_value = newer_match_q ? newer_value : older_value;

  // Write the oldest pending update in a free cycle
  // The older entry is pending only while the newer one is.
  assign write_older = write_cycle && older_pending;
  assign write_newer = write_cycle && newer_pending && !older_pending;
  assign write_valid = write_older || write_newer;
  assign write_session = older_pending ? older_session : newer_session;
  assign write_value = older_pending ? older_value : newer_value;

  // Accept an update from outside C4 only while one entry at most is pending
  assign room = !older_pending;

  // Shift a new update in
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      newer_valid <= 1'b0;
      newer_pending <= 1'b0;
      newer_from_done <= 1'b0;
      older_valid <= 1'b0;
      older_pending <= 1'b0;
      older_from_done <= 1'b0;
      done_written <= 1'b0;
    end else begin
      done_written <= (write_older && older_from_done) || (write_newer && newer_from_done);
      if (push_valid) begin
        newer_valid <= 1'b1;
        newer_pending <= 1'b1;
        newer_from_done <= push_from_done;
        older_valid <= newer_valid;
        older_pending <= newer_pending && !write_newer;
        older_from_done <= newer_from_done;
      end else begin
        if (write_newer) begin
          newer_pending <= 1'b0;
        end
        if (write_older) begin
          older_pending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      newer_session <= push_session;
      newer_value <= push_value;
      older_session <= newer_session;
      older_value <= newer_value;
    end
  end

endmodule
