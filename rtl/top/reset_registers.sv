// Reset registers
module reset_registers (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n,
  output logic credit_enable
);

  localparam logic [3:0] START_COUNT = 4'd13;

  logic       rst_n_first;
  logic [3:0] start_count;

  // Register the reset pin twice
  always_ff @(posedge clk) begin
    rst_n_first <= rst_n;
    reset_n     <= rst_n_first;
  end

  // Delay the initial credits
  // Counting to 13 makes the first credit pulse leave its port register 16 cycles after the
  // first edge that samples rst_n high, so a NoC stop released up to 8 cycles later sees all of them.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_count   <= '0;
      credit_enable <= 1'b0;
    end else begin
      if (start_count != START_COUNT) begin
        start_count <= start_count + 4'd1;
      end
      credit_enable <= start_count == START_COUNT;
    end
  end

endmodule
