// Second execute stage unit test
module engine_x2_unit_tb;

  localparam int COUNT = 8192;

  logic [103:0] vectors [COUNT];
  logic [31:0]  value;
  logic [3:0]   operation;
  logic [31:0]  immediate;
  logic [31:0]  result;
  int           errors;
  string        path;

  engine_x2_unit dut (
    .value     (value),
    .operation (operation),
    .immediate (immediate),
    .result    (result)
  );

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file");
    end
    $readmemh(path, vectors);
    errors = 0;

    // Apply each operation, vector {marker, operation, value, immediate, result}
    for (int i = 0; i < COUNT; i++) begin
      if (vectors[i][103:100] != 4'h1) begin
        $fatal(1, "vector %0d missing", i);
      end
      operation = vectors[i][99:96];
      value = vectors[i][95:64];
      immediate = vectors[i][63:32];
      #1;
      if (result !== vectors[i][31:0]) begin
        errors++;
        if (errors < 10) begin
          $display("mismatch operation %0d value %08x immediate %08x: got %08x, expected %08x", operation, value, immediate, result, vectors[i][31:0]);
        end
      end
    end
    $display("engine_x2_unit: %0d vectors, %0d errors", COUNT, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
