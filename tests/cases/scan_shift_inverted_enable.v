// One scan chain whose enable tree holds an inverter pair and a lone inverter
module scan_enable_tree (clk, scan_en, data, scan_in, scan_out);
  input clk;
  input scan_en;
  input [2:0] data;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire [2:0] state;
  wire [1:0] enable;
  wire inverted;
  wire hop;

  // Enable through two inverters, and through one
  INVx2_ASAP7_75t_R u_pair_first (.A(scan_en), .Y(enable[0]));
  CKINVDCx20_ASAP7_75t_R u_pair_second (.A(enable[0]), .Y(enable[1]));
  INVx1_ASAP7_75t_R u_lone (.A(scan_en), .Y(inverted));

  // Chain of three flops, with an inverter pair on one hop
  SDFHx1_ASAP7_75t_R u_first (.CLK(clk), .D(data[0]), .SE(scan_en), .SI(scan_in[0]), .QN(state[0]));
  INVx1_ASAP7_75t_R u_hop_first (.A(state[0]), .Y(hop));
  SDFHx1_ASAP7_75t_R u_second (.CLK(clk), .D(data[1]), .SE(enable[1]), .SI(hop), .QN(state[1]));
  SDFHx1_ASAP7_75t_R u_third (.CLK(clk), .D(data[2]), .SE(inverted), .SI(state[1]), .QN(state[2]));
  assign scan_out[0] = state[2];
endmodule
