// GF(2^8) multiplier unit test
module engine_gf_multiply_tb;

  logic [11:0] vectors [65536];
  logic [7:0] value;
  logic [7:0] factor;
  logic [7:0] product;
  int         errors;
  string      path;

  engine_gf_multiply dut (
    .value   (value),
    .factor  (factor),
    .product (product)
  );

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file");
    end
    $readmemh(path, vectors);
    errors = 0;

    // Check every product, vector index {value, factor}
    for (int i = 0; i < 65536; i++) begin
      if (vectors[i][11:8] != 4'h1) begin
        $fatal(1, "vector %0d missing", i);
      end
      {value, factor} = 16'(i);
      #1;
      if (product !== vectors[i][7:0]) begin
        errors++;
        if (errors < 10) begin
          $display("mismatch %02x * %02x: got %02x, expected %02x", value, factor, product, vectors[i][7:0]);
        end
      end
    end
    $display("engine_gf_multiply: 65536 vectors, %0d errors", errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
