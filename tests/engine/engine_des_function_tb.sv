// DES round function unit test
module engine_des_function_tb;

  localparam int COUNT = 4096;

  logic [115:0] vectors [COUNT];
  logic [31:0]  half;
  logic [47:0]  subkey;
  logic [31:0]  result;
  int           errors;
  string        path;

  engine_des_function dut (
    .half   (half),
    .subkey (subkey),
    .result (result)
  );

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file");
    end
    $readmemh(path, vectors);
    errors = 0;

    // Apply each half and subkey
    for (int i = 0; i < COUNT; i++) begin
      if (vectors[i][115:112] != 4'h1) begin
        $fatal(1, "vector %0d missing", i);
      end
      {half, subkey} = vectors[i][111:32];
      #1;
      if (result !== vectors[i][31:0]) begin
        errors++;
        if (errors < 10) begin
          $display("mismatch half %08x subkey %012x: got %08x, expected %08x", half, subkey, result, vectors[i][31:0]);
        end
      end
    end
    $display("engine_des_function: %0d vectors, %0d errors", COUNT, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
