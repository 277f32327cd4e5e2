// Column mixing unit test
module engine_mix_columns_tb;

  localparam int COUNT = 4096;

  logic [71:0] vectors [COUNT];
  logic [31:0] column;
  logic        inverse;
  logic [31:0] result;
  int          errors;
  string       path;

  engine_mix_columns dut (
    .column  (column),
    .inverse (inverse),
    .result  (result)
  );

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file");
    end
    $readmemh(path, vectors);
    errors = 0;

    // Apply each column in both directions, vector {inverse, column, result}
    for (int i = 0; i < COUNT; i++) begin
      if (vectors[i][71:68] != 4'h1) begin
        $fatal(1, "vector %0d missing", i);
      end
      inverse = vectors[i][64];
      column = vectors[i][63:32];
      #1;
      if (result !== vectors[i][31:0]) begin
        errors++;
        if (errors < 10) begin
          $display("mismatch inverse %0d column %08x: got %08x, expected %08x", inverse, column, result, vectors[i][31:0]);
        end
      end
    end
    $display("engine_mix_columns: %0d vectors, %0d errors", COUNT, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
