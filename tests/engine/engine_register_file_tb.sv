// Register file unit test
module engine_register_file_tb #(
  parameter int LRF_DEPTH = 8
);

  localparam int ENTRY_BITS = $clog2(LRF_DEPTH);
  localparam int HALF = LRF_DEPTH / 2;
  localparam int ADDRESSES = 1 << ENTRY_BITS;
  localparam int CYCLES = 4000;

  logic                              clk;
  logic [7:0]                        write_enable;
  logic [ENTRY_BITS-1:0]             write_entry;
  logic [7:0][31:0]                  write_data;
  logic [3:0][7:0][ENTRY_BITS-1:0]   read_entry;
  logic [3:0][7:0][7:0]              read_data;
  logic [31:0]                       expected [8][ADDRESSES];
  logic [ADDRESSES-1:0]              written [8];
  int                                errors;
  int                                checks;

  engine_register_file #(.LRF_DEPTH(LRF_DEPTH)) dut (
    .clk          (clk),
    .scan_en      (1'b0),
    .write_enable (write_enable),
    .write_entry  (write_entry),
    .write_data   (write_data),
    .read_entry   (read_entry),
    .read_data    (read_data)
  );

  // Pick an entry {thread, index} that the file holds, since a depth that is not a power of two leaves gaps
  function automatic logic [ENTRY_BITS-1:0] random_entry();
    random_entry = ENTRY_BITS'(($urandom % 2) * (ADDRESSES / 2) + $urandom % HALF);
  endfunction

  initial begin
    clk = 0;
    forever #5 clk = ~clk;
  end

  initial begin
    errors = 0;
    checks = 0;
    write_enable = '0;
    for (int f = 0; f < 8; f++) begin
      written[f] = '0;
    end

    // Write random words and read random bytes back, each lane at its own address
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int lane = 0; lane < 4; lane++) begin
        for (int f = 0; f < 8; f++) begin
          read_entry[lane][f] = random_entry();
        end
      end
      #1;
      for (int lane = 0; lane < 4; lane++) begin
        for (int f = 0; f < 8; f++) begin
          if (written[f][read_entry[lane][f]]) begin
            checks++;
            if (read_data[lane][f] !== expected[f][read_entry[lane][f]][31 - 8 * lane -: 8]) begin
              errors++;
              if (errors < 10) begin
                $display("mismatch lane %0d file %0d entry %0d: got %02x", lane, f, read_entry[lane][f], read_data[lane][f]);
              end
            end
          end
        end
      end
      write_enable = 8'($urandom) & {8{cycle % 3 != 2}};
      write_entry = random_entry();
      for (int f = 0; f < 8; f++) begin
        write_data[f] = $urandom;
      end
      @(posedge clk);
      for (int f = 0; f < 8; f++) begin
        if (write_enable[f]) begin
          expected[f][write_entry] = write_data[f];
          written[f][write_entry] = 1'b1;
        end
      end
    end
    $display("engine_register_file: LRF_DEPTH %0d, %0d reads checked, %0d errors", LRF_DEPTH, checks, errors);
    if (errors == 0 && checks > CYCLES) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
