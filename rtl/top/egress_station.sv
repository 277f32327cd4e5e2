// Egress station
module egress_station (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         merge_valid,
  input  logic [127:0] merge_data,
  input  logic [7:0]   merge_session,
  input  logic         merge_last,
  output logic         merge_credit,
  output logic         port_valid,
  output logic [127:0] port_data,
  output logic [7:0]   port_session,
  output logic         port_last,
  input  logic         port_credit
);

  // Register the egress beat
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data    <= merge_data;
    port_session <= merge_session;
    port_last    <= merge_last;
  end

  // Register the returning credit
  // The credit crosses the same distance as the beat, so it gets a station too.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_credit <= 1'b0;
    end else begin
      merge_credit <= port_credit;
    end
  end

endmodule
