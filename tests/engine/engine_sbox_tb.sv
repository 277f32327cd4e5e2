// S-box unit test
module engine_sbox_tb;
  import engine_pkg::*;

  logic [27:0]           vectors [SBOX_KINDS * 256];
  logic [7:0]            value;
  logic [SBOX_IN_MAPS-1:0]  in_select;
  logic [SBOX_OUT_MAPS-1:0] out_select;
  logic [7:0]            result;
  int                    errors;
  string                 path;

  engine_sbox dut (
    .value      (value),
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

    // Check every kind on every byte
    for (int i = 0; i < SBOX_KINDS * 256; i++) begin
      if (vectors[i][27:24] != 4'h1) begin
        $fatal(1, "vector %0d missing", i);
      end
      in_select = sbox_in_select(int'(vectors[i][23:16]));
      out_select = sbox_out_select(int'(vectors[i][23:16]));
      value = vectors[i][15:8];
      #1;
      if (result !== vectors[i][7:0]) begin
        errors++;
        if (errors < 10) begin
          $display("mismatch kind %0d value %02x: got %02x, expected %02x", vectors[i][23:16], value, result, vectors[i][7:0]);
        end
      end
    end
    $display("engine_sbox: %0d vectors, %0d errors", SBOX_KINDS * 256, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
