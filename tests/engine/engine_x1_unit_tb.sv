// First execute stage unit test
module engine_x1_unit_tb;
  import engine_pkg::*;

  localparam int COUNT = 8192;

  logic [167:0]                  vectors [COUNT];
  logic [31:0]                   a;
  logic [31:0]                   b;
  logic [47:0]                   subkey;
  logic [3:0]                    operation;
  logic [4:0]                    amount;
  logic [3:0][SBOX_IN_MAPS-1:0]  in_select;
  logic [3:0][SBOX_OUT_MAPS-1:0] out_select;
  logic [31:0]                   result;
  int                            errors;
  string                         path;

  engine_x1_unit dut (
    .a          (a),
    .b          (b),
    .subkey     (subkey),
    .operation  (operation),
    .amount     (amount),
    .in_select  (in_select),
    .out_select (out_select),
    .result     (result)
  );

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file");
    end
    $readmemh(path, vectors);
    errors = 0;

    // Apply each operation, vector {marker, operation, a, b, round key, immediate, result}
    for (int i = 0; i < COUNT; i++) begin
      if (vectors[i][167:164] != 4'h1) begin
        $fatal(1, "vector %0d missing", i);
      end
      operation = vectors[i][163:160];
      a = vectors[i][159:128];
      b = vectors[i][127:96];
      subkey = vectors[i][111:64];
      amount = vectors[i][36:32];
      for (int lane = 0; lane < 4; lane++) begin
        in_select[lane] = sbox_in_select(sbox_kind(operation, lane));
        out_select[lane] = sbox_out_select(sbox_kind(operation, lane));
      end
      #1;
      if (result !== vectors[i][31:0]) begin
        errors++;
        if (errors < 10) begin
          $display("mismatch operation %0d a %08x b %08x: got %08x, expected %08x", operation, a, b, result, vectors[i][31:0]);
        end
      end
    end
    $display("engine_x1_unit: %0d vectors, %0d errors", COUNT, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
