// Block interval monitor
module interval_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  int unsigned cycle,
  input  logic        enable,
  input  int          sessions,
  input  logic        egr_valid,
  input  logic [15:0] egr_sb,
  output int unsigned window_results,
  output int unsigned window_first,
  output int unsigned window_last
);

  logic seen [256];
  int   seen_count;
  logic window_open;

  initial begin
    window_results = 0;
    window_first = 0;
    window_last = 0;
    seen_count = 0;
    window_open = 1'b0;
    for (int session = 0; session < 256; session++) seen[session] = 1'b0;
  end

  // The window opens once every measured session has returned a result,
  // which shows that its key is resident.
  always @(posedge clk) begin
    if (rst_n && enable && egr_valid) begin
      if (window_open) begin
        if (window_results == 0) window_first <= cycle;
        window_last <= cycle;
        window_results <= window_results + 1;
      end else if (int'(egr_sb[7:0]) < sessions && !seen[egr_sb[7:0]]) begin
        seen[egr_sb[7:0]] <= 1'b1;
        seen_count <= seen_count + 1;
        if (seen_count + 1 == sessions) begin
          window_open <= 1'b1;
          $display("bench: every measured session resident at cycle %0d", cycle);
        end
      end
    end
  end

endmodule
