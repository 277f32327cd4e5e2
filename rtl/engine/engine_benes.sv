// Benes permutation network
module engine_benes
  import engine_pkg::*;
(
  input  logic [127:0]                                source,
  input  logic [BENES_STAGES-1:0][BENES_SWITCHES-1:0] controls,
  output logic [127:0]                                result
);

  logic [BENES_STAGES:0][127:0] wires;

  assign wires[0] = source;

  // Stage k exchanges the wires that differ in bit |6 - k| of their number
  for (genvar k = 0; k < BENES_STAGES; k++) begin : g_stage
    localparam int BIT = (k <= BENES_STAGES / 2) ? BENES_STAGES / 2 - k : k - BENES_STAGES / 2;

    for (genvar j = 0; j < BENES_SWITCHES; j++) begin : g_switch
      localparam int LOW = ((j >> BIT) << (BIT + 1)) | (j & ((1 << BIT) - 1));
      localparam int HIGH = LOW + (1 << BIT);

      // Exchange the pair when the control bit is set
      assign wires[k + 1][LOW] = controls[k][j] ? wires[k][HIGH] : wires[k][LOW];
      assign wires[k + 1][HIGH] = controls[k][j] ? wires[k][LOW] : wires[k][HIGH];
    end
  end

  assign result = wires[BENES_STAGES];

endmodule
