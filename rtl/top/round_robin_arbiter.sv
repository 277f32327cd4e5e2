// Round-robin arbiter over four requests
module round_robin_arbiter (
  input  logic       clk,
  input  logic       reset_n,
  input  logic [3:0] request,
  output logic [3:0] grant,
  output logic [1:0] grant_index
);

  logic [1:0] last_index;
  logic       found;
  logic [1:0] candidate;

  // Grant the first request after the last granted one
  always_comb begin
    grant       = '0;
    grant_index = '0;
    found       = 1'b0;
    candidate   = '0;
    for (int offset = 1; offset <= 4; offset++) begin
      candidate = last_index + 2'(offset);
      if (request[candidate] && !found) begin
        grant[candidate] = 1'b1;
        grant_index      = candidate;
        found            = 1'b1;
      end
    end
  end

  // Remember the granted request
  // The reset value 3 gives request 0 the first turn.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_index <= 2'd3;
    end else if (found) begin
      last_index <= grant_index;
    end
  end

endmodule
