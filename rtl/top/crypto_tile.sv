// Crypto tile top level
module crypto_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ing_valid,
  input  logic [127:0] ing_data,
  input  logic [15:0]  ing_sb,
  output logic         ing_credit,
  output logic         egr_valid,
  output logic [127:0] egr_data,
  output logic [15:0]  egr_sb,
  input  logic         egr_credit,
  input  logic         scan_en,
  input  logic [89:0]  scan_in,
  output logic [89:0]  scan_out
);

  logic         reset_n;
  logic         credit_enable;

  logic         beat_valid;
  logic [127:0] beat_data;
  logic [15:0]  beat_sb;
  logic [1:0]   beat_kind;
  logic         credit_return;

  logic         in_valid;
  logic [127:0] in_data;
  logic [15:0]  in_sb;
  logic [1:0]   in_kind;
  logic         in_credit;

  logic [3:0]         dispatch_valid;
  logic [3:0][127:0]  dispatch_data;
  logic [3:0][35:0]   dispatch_ctrl;
  logic [3:0]         dispatch_credit;
  logic [3:0]         req_valid;
  logic [3:0][127:0]  req_data;
  logic [3:0][35:0]   req_ctrl;
  logic [3:0]         req_credit;
  logic [3:0]         rsp_valid;
  logic [3:0][127:0]  rsp_data;
  logic [3:0][14:0]   rsp_ctrl;
  logic [3:0]         rsp_credit;

  logic         done_valid;
  logic [127:0] done_data;
  logic [16:0]  done_ctrl;
  logic         done_credit;

  logic         merge_valid;
  logic [127:0] merge_data;
  logic [7:0]   merge_session;
  logic         merge_last;
  logic         merge_credit;
  logic         station_valid;
  logic [127:0] station_data;
  logic [7:0]   station_session;
  logic         station_last;
  logic         station_credit;

  // Register the reset
  reset_registers u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .reset_n       (reset_n),
    .credit_enable (credit_enable)
  );

  // Capture the ingress stream
  ingress_port_registers u_ingress_port (
    .clk           (clk),
    .reset_n       (reset_n),
    .ing_valid     (ing_valid),
    .ing_data      (ing_data),
    .ing_sb        (ing_sb),
    .ing_credit    (ing_credit),
    .credit_return (credit_return),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_sb       (beat_sb)
  );

  // Decode the beat type
  config_decode u_decode (
    .beat_type (beat_sb[11:8]),
    .kind      (beat_kind)
  );

  // Buffer the ingress beats
  ingress_buffer u_ingress_buffer (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .credit_enable (credit_enable),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_sb       (beat_sb),
    .beat_kind     (beat_kind),
    .credit_return (credit_return),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_sb         (in_sb),
    .in_kind       (in_kind),
    .in_credit     (in_credit)
  );

  // Dispatch partition
  session_dispatch u_dispatch (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[79:64]),
    .scan_out    (scan_out[79:64]),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_sb       (in_sb),
    .in_kind     (in_kind),
    .in_credit   (in_credit),
    .req0_valid  (dispatch_valid[0]),
    .req0_data   (dispatch_data[0]),
    .req0_ctrl   (dispatch_ctrl[0]),
    .req0_credit (dispatch_credit[0]),
    .req1_valid  (dispatch_valid[1]),
    .req1_data   (dispatch_data[1]),
    .req1_ctrl   (dispatch_ctrl[1]),
    .req1_credit (dispatch_credit[1]),
    .req2_valid  (dispatch_valid[2]),
    .req2_data   (dispatch_data[2]),
    .req2_ctrl   (dispatch_ctrl[2]),
    .req2_credit (dispatch_credit[2]),
    .req3_valid  (dispatch_valid[3]),
    .req3_data   (dispatch_data[3]),
    .req3_ctrl   (dispatch_ctrl[3]),
    .req3_credit (dispatch_credit[3]),
    .done_valid  (done_valid),
    .done_data   (done_data),
    .done_ctrl   (done_ctrl),
    .done_credit (done_credit)
  );

  // Connect the near pair directly
  assign req_valid[0]       = dispatch_valid[0];
  assign req_data[0]        = dispatch_data[0];
  assign req_ctrl[0]        = dispatch_ctrl[0];
  assign dispatch_credit[0] = req_credit[0];
  assign req_valid[1]       = dispatch_valid[1];
  assign req_data[1]        = dispatch_data[1];
  assign req_ctrl[1]        = dispatch_ctrl[1];
  assign dispatch_credit[1] = req_credit[1];

  // Station the far pair
  for (genvar k = 2; k < 4; k++) begin : g_far
    request_station u_station (
      .clk             (clk),
      .reset_n         (reset_n),
      .dispatch_valid  (dispatch_valid[k]),
      .dispatch_data   (dispatch_data[k]),
      .dispatch_ctrl   (dispatch_ctrl[k]),
      .dispatch_credit (dispatch_credit[k]),
      .engine_valid    (req_valid[k]),
      .engine_data     (req_data[k]),
      .engine_ctrl     (req_ctrl[k]),
      .engine_credit   (req_credit[k])
    );
  end

  // Engine partitions
  cipher_engine u_engine_0 (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:0]),
    .scan_out   (scan_out[15:0]),
    .req_valid  (req_valid[0]),
    .req_data   (req_data[0]),
    .req_ctrl   (req_ctrl[0]),
    .req_credit (req_credit[0]),
    .rsp_valid  (rsp_valid[0]),
    .rsp_data   (rsp_data[0]),
    .rsp_ctrl   (rsp_ctrl[0]),
    .rsp_credit (rsp_credit[0])
  );

  cipher_engine u_engine_1 (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:16]),
    .scan_out   (scan_out[31:16]),
    .req_valid  (req_valid[1]),
    .req_data   (req_data[1]),
    .req_ctrl   (req_ctrl[1]),
    .req_credit (req_credit[1]),
    .rsp_valid  (rsp_valid[1]),
    .rsp_data   (rsp_data[1]),
    .rsp_ctrl   (rsp_ctrl[1]),
    .rsp_credit (rsp_credit[1])
  );

  cipher_engine u_engine_2 (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[47:32]),
    .scan_out   (scan_out[47:32]),
    .req_valid  (req_valid[2]),
    .req_data   (req_data[2]),
    .req_ctrl   (req_ctrl[2]),
    .req_credit (req_credit[2]),
    .rsp_valid  (rsp_valid[2]),
    .rsp_data   (rsp_data[2]),
    .rsp_ctrl   (rsp_ctrl[2]),
    .rsp_credit (rsp_credit[2])
  );

  cipher_engine u_engine_3 (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[63:48]),
    .scan_out   (scan_out[63:48]),
    .req_valid  (req_valid[3]),
    .req_data   (req_data[3]),
    .req_ctrl   (req_ctrl[3]),
    .req_credit (req_credit[3]),
    .rsp_valid  (rsp_valid[3]),
    .rsp_data   (rsp_data[3]),
    .rsp_ctrl   (rsp_ctrl[3]),
    .rsp_credit (rsp_credit[3])
  );

  // Merge the engine responses
  egress_merge u_merge (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .credit_enable  (credit_enable),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_ctrl       (rsp_ctrl),
    .rsp_credit     (rsp_credit),
    .done_valid     (done_valid),
    .done_data      (done_data),
    .done_ctrl      (done_ctrl),
    .done_credit    (done_credit),
    .egress_valid   (merge_valid),
    .egress_data    (merge_data),
    .egress_session (merge_session),
    .egress_last    (merge_last),
    .egress_credit  (merge_credit)
  );

  // Station the egress stream
  egress_station u_egress_station (
    .clk           (clk),
    .reset_n       (reset_n),
    .merge_valid   (merge_valid),
    .merge_data    (merge_data),
    .merge_session (merge_session),
    .merge_last    (merge_last),
    .merge_credit  (merge_credit),
    .port_valid    (station_valid),
    .port_data     (station_data),
    .port_session  (station_session),
    .port_last     (station_last),
    .port_credit   (station_credit)
  );

  // Drive the egress stream
  egress_port_registers u_egress_port (
    .clk          (clk),
    .reset_n      (reset_n),
    .beat_valid   (station_valid),
    .beat_data    (station_data),
    .beat_session (station_session),
    .beat_last    (station_last),
    .credit_pulse (station_credit),
    .egr_valid    (egr_valid),
    .egr_data     (egr_data),
    .egr_sb       (egr_sb),
    .egr_credit   (egr_credit)
  );

  // Tie the top's own chains
  // The flow stitches the top's chains and drives these outputs.
  assign scan_out[89:80] = '0;

endmodule
