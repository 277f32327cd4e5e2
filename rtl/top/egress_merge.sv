// Egress merge
module egress_merge (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         credit_enable,
  input  logic [3:0]   rsp_valid,
  input  logic [3:0][127:0] rsp_data,
  input  logic [3:0][14:0]  rsp_ctrl,
  output logic [3:0]   rsp_credit,
  output logic         done_valid,
  output logic [127:0] done_data,
  output logic [16:0]  done_ctrl,
  input  logic         done_credit,
  output logic         egress_valid,
  output logic [127:0] egress_data,
  output logic [7:0]   egress_session,
  output logic         egress_last,
  input  logic         egress_credit
);

  localparam int unsigned CTRL_EGRESS = 11;
  localparam int unsigned CTRL_LAST   = 14;

  logic [3:0]   head_valid;
  logic [3:0][127:0] head_data;
  logic [3:0][14:0]  head_ctrl;
  logic [3:0]   request;
  logic [3:0]   grant;
  logic [1:0]   grant_index;
  logic         leave;
  logic         leave_egress;
  logic [127:0] merged_data;
  logic [14:0]  merged_ctrl;
  logic [3:0]   done_credits;
  logic [9:0]   egress_credits;

  // Buffer each engine's responses
  for (genvar k = 0; k < 4; k++) begin : g_engine
    merge_buffer u_buffer (
      .clk           (clk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .credit_enable (credit_enable),
      .rsp_valid     (rsp_valid[k]),
      .rsp_data      (rsp_data[k]),
      .rsp_ctrl      (rsp_ctrl[k]),
      .rsp_credit    (rsp_credit[k]),
      .head_valid    (head_valid[k]),
      .head_data     (head_data[k]),
      .head_ctrl     (head_ctrl[k]),
      .head_release  (grant[k])
    );

    // Offer a head that its credits allow to leave
    assign request[k] = head_valid[k] && done_credits != 4'd0 && (!head_ctrl[k][CTRL_EGRESS] || egress_credits != 10'd0);
  end

  // Pick one head
  round_robin_arbiter u_arbiter (
    .clk         (clk),
    .reset_n     (reset_n),
    .request     (request),
    .grant       (grant),
    .grant_index (grant_index)
  );

  // Merge the granted head
  // The AND-OR merge gives zero when nothing is granted, so the registers behind it stay quiet.
  always_comb begin
    merged_data = '0;
    merged_ctrl = '0;
    for (int k = 0; k < 4; k++) begin
      merged_data = merged_data | (head_data[k] & {128{grant[k]}});
      merged_ctrl = merged_ctrl | (head_ctrl[k] & {15{grant[k]}});
    end
  end

  assign leave        = grant != 4'd0;
  assign leave_egress = leave && merged_ctrl[CTRL_EGRESS];

  // Send every beat to dispatch
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= leave;
    end
  end

  always_ff @(posedge clk) begin
    done_data <= merged_data;
    done_ctrl <= {grant_index, merged_ctrl};
  end

  // Send egress beats to the station
  assign egress_valid   = leave_egress;
  assign egress_data    = merged_data;
  assign egress_session = merged_ctrl[7:0];
  assign egress_last    = merged_ctrl[CTRL_LAST];

  // Count the done and egress credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_credits   <= '0;
      egress_credits <= '0;
    end else begin
      done_credits   <= done_credits + {3'd0, done_credit} - {3'd0, leave};
      egress_credits <= egress_credits + {9'd0, egress_credit} - {9'd0, leave_egress};
    end
  end

endmodule
