// Two scan chains of five flops
module scan_pair (clk, scan_en, data, scan_in, scan_out, result);
  input clk;
  input scan_en;
  input [1:0] data;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output result;
  wire [4:0] state;
  wire buffered;
  wire joined;

  // Chain 0 of three flops
  SDFHx1_ASAP7_75t_R u_first (.CLK(clk), .D(data[0]), .SE(scan_en), .SI(scan_in[0]), .QN(state[0]));
  SDFHx1_ASAP7_75t_L u_second (.CLK(clk), .D(joined), .SE(scan_en), .SI(state[0]), .QN(state[1]));
  SDFHx2_ASAP7_75t_SL u_third (.CLK(clk), .D(state[1]), .SE(scan_en), .SI(state[1]), .QN(state[2]));
  assign scan_out[0] = state[2];

  // Chain 1 of two flops, with a buffer and an inverter on its path
  SDFHx1_ASAP7_75t_R u_fourth (.CLK(clk), .D(data[1]), .SE(scan_en), .SI(scan_in[1]), .QN(state[3]));
  BUFx2_ASAP7_75t_R u_buffer (.A(state[3]), .Y(buffered));
  SDFHx1_ASAP7_75t_R u_fifth (.CLK(clk), .D(state[2]), .SE(scan_en), .SI(buffered), .QN(state[4]));
  INVx1_ASAP7_75t_R u_inverter (.A(state[4]), .Y(scan_out[1]));

  // Functional logic
  NAND2xp33_ASAP7_75t_R u_join (.A(state[0]), .B(state[4]), .Y(joined));
  assign result = state[1];
endmodule
