// Benes network unit test
module engine_benes_tb;
  import engine_pkg::*;

  localparam int COUNT = 256;
  localparam int WIDTH = 4 + 1024 + 128 + 128;

  logic [WIDTH-1:0]                            vectors [COUNT];
  logic [3:0][255:0]                           pattern;
  logic [BENES_STAGES-1:0][BENES_SWITCHES-1:0] controls;
  logic [127:0]                                source;
  logic [127:0]                                result;
  int                                          errors;
  string                                       path;

  engine_benes dut (
    .source   (source),
    .controls (controls),
    .result   (result)
  );

  // Take control c(k, j) from bit 16k + (j mod 16) of pattern macro j div 16
  always_comb begin
    for (int k = 0; k < BENES_STAGES; k++) begin
      for (int j = 0; j < BENES_SWITCHES; j++) begin
        controls[k][j] = pattern[j / SWITCHES_PER_MACRO][SWITCHES_PER_MACRO * k + j % SWITCHES_PER_MACRO];
      end
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file");
    end
    $readmemh(path, vectors);
    errors = 0;

    // Apply each setting, vector {marker, macro 3 .. macro 0, source, result}
    for (int i = 0; i < COUNT; i++) begin
      if (vectors[i][WIDTH-1 -: 4] != 4'h1) begin
        $fatal(1, "vector %0d missing", i);
      end
      pattern = vectors[i][WIDTH-5 -: 1024];
      source = vectors[i][255:128];
      #1;
      if (result !== vectors[i][127:0]) begin
        errors++;
        if (errors < 10) begin
          $display("mismatch vector %0d: got %032x, expected %032x", i, result, vectors[i][127:0]);
        end
      end
    end
    $display("engine_benes: %0d vectors, %0d errors", COUNT, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
