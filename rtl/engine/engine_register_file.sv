// Lane register files
module engine_register_file #(
  parameter int LRF_DEPTH = 16,
  parameter int ENTRY_BITS = $clog2(LRF_DEPTH)
) (
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic [7:0]                           write_enable,
  input  logic [ENTRY_BITS-1:0]                write_entry,
  input  logic [7:0][31:0]                     write_data,
  input  logic [3:0][7:0][ENTRY_BITS-1:0]      read_entry,
  output logic [3:0][7:0][7:0]                 read_data
);

  // Each thread owns one half of every file, at addresses {thread, index}
  localparam int HALF = LRF_DEPTH / 2;
  localparam int ADDRESSES = 1 << ENTRY_BITS;

  logic [7:0][ADDRESSES-1:0][31:0] entries;

  for (genvar f = 0; f < 8; f++) begin : g_file
    for (genvar address = 0; address < ADDRESSES; address++) begin : g_entry
      if (address % (ADDRESSES / 2) < HALF) begin : g_stored
        logic        entry_clk;
        logic [31:0] stored;

        // Gate the clock of each 32-bit entry instead of holding it with a mux
        // The entries hold no reset, so the gate stays closed while the engine is in reset.
        clock_gate u_gate (
          .clk          (clk),
          .enable       (write_enable[f] && write_entry == ENTRY_BITS'(address)),
          .test_enable  (scan_en),
          .reset_active (1'b0),
          .gated_clk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          stored <= write_data[f];
        end

        assign entries[f][address] = stored;
      end else begin : g_absent
        assign entries[f][address] = '0;
      end
    end
  end

  // Read one byte per lane and file as an AND-OR of decoded selects, which maps smaller than a mux tree
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar f = 0; f < 8; f++) begin : g_read
      always_comb begin
        read_data[lane][f] = '0;
        for (int address = 0; address < ADDRESSES; address++) begin
          read_data[lane][f] = read_data[lane][f] | (entries[f][address][31 - 8 * lane -: 8] & {8{read_entry[lane][f] == ENTRY_BITS'(address)}});
        end
      end
    end
  end

endmodule
