// In-flight bits of chained sessions
module dispatch_inflight (
  input  logic       clk,
  input  logic       reset_n,
  input  logic [7:0] query_session,
  output logic       query_set,
  input  logic       set_valid,
  input  logic [7:0] set_session,
  input  logic       clear_valid,
  input  logic [7:0] clear_session
);

  logic [255:0] inflight;

  // Set on a chained block's acceptance, clear after its chaining write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inflight <= '0;
    end else begin
      for (int s = 0; s < 256; s++) begin
        if (set_valid && (set_session == 8'(s))) begin
          inflight[s] <= 1'b1;
        end else if (clear_valid && (clear_session == 8'(s))) begin
          inflight[s] <= 1'b0;
        end
      end
    end
  end

  assign query_set = inflight[query_session];

endmodule
