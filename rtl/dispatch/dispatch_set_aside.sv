// Set-aside queue of chained blocks
module dispatch_set_aside (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         push_valid,
  input  logic [7:0]   push_session,
  input  logic         push_last,
  input  logic [127:0] push_block,
  input  logic         pop_valid,
  input  logic [7:0]   pop_entry,
  input  logic         mark_valid,
  input  logic [7:0]   mark_session,
  input  logic [7:0]   query_session,
  output logic         query_hit,
  output logic         full,
  output logic         empty,
  output logic         ready_valid,
  output logic [7:0]   ready_entry,
  output logic [7:0]   ready_session,
  output logic         ready_last,
  output logic [127:0] ready_block
);

  localparam int ENTRIES = 8;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_ready;
  logic [7:0]         entry_session [ENTRIES];
  logic               entry_last [ENTRIES];
  logic [127:0]       entry_block [ENTRIES];
  logic [27:0]        older;
  logic               order [ENTRIES][ENTRIES];
  logic [ENTRIES-1:0] ready_any;
  logic [ENTRIES-1:0] ready_first;
  logic [ENTRIES-1:0] mark_match;
  logic [ENTRIES-1:0] mark_first;
  logic [ENTRIES-1:0] push_place;

  // Place entry pair i < j in the stored half of the age order
  function automatic int order_bit(input int i, input int j);
    order_bit = 8 * i - (i * (i + 1)) / 2 + j - i - 1;
  endfunction

  // Expand the age order
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i < j) begin
          order[i][j] = older[order_bit(i, j)];
        end else if (i > j) begin
          order[i][j] = !older[order_bit(j, i)];
        end else begin
          order[i][j] = 1'b0;
        end
      end
    end
  end

  // Find the oldest ready entry
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      ready_any[i] = entry_valid[i] && entry_ready[i];
    end
    for (int i = 0; i < ENTRIES; i++) begin
      ready_first[i] = ready_any[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i) begin
          ready_first[i] = ready_first[i] && !(ready_any[j] && order[j][i]);
        end
      end
    end
  end

  assign ready_valid = |ready_any;
  assign ready_entry = ready_first;

  always_comb begin
    ready_session = 8'd0;
    ready_last = 1'b0;
    ready_block = 128'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      ready_session = ready_session | ({8{ready_first[i]}} & entry_session[i]);
      ready_last = ready_last | (ready_first[i] && entry_last[i]);
      ready_block = ready_block | ({128{ready_first[i]}} & entry_block[i]);
    end
  end

  // Find the oldest entry of a session whose in-flight bit clears
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      mark_match[i] = mark_valid && entry_valid[i] && (entry_session[i] == mark_session);
    end
    for (int i = 0; i < ENTRIES; i++) begin
      mark_first[i] = mark_match[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i) begin
          mark_first[i] = mark_first[i] && !(mark_match[j] && order[j][i]);
        end
      end
    end
  end

  // Push into the lowest free entry
  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      push_place[i] = push_valid && !entry_valid[i] && !taken;
      taken = taken || !entry_valid[i];
    end
  end

  // Update the entries
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      entry_ready <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (push_place[i]) begin
          entry_valid[i] <= 1'b1;
          entry_ready[i] <= 1'b0;
        end else if (pop_valid && pop_entry[i]) begin
          entry_valid[i] <= 1'b0;
        end else if (mark_first[i]) begin
          entry_ready[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (push_place[i]) begin
        entry_session[i] <= push_session;
        entry_last[i] <= push_last;
        entry_block[i] <= push_block;
      end
    end
  end

  // Make a pushed entry the youngest
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (push_place[i]) begin
          older[order_bit(i, j)] <= 1'b0;
        end else if (push_place[j]) begin
          older[order_bit(i, j)] <= 1'b1;
        end
      end
    end
  end

  // Report occupancy and the head session's entries
  assign full = &entry_valid;
  assign empty = !(|entry_valid);

  always_comb begin
    query_hit = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      query_hit = query_hit || (entry_valid[i] && (entry_session[i] == query_session));
    end
  end

endmodule
