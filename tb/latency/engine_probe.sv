// Engine register probe
module engine_probe (
  input logic        req_valid,
  input logic [35:0] req_ctrl,
  input logic        rsp_valid,
  input logic [14:0] rsp_ctrl
);
endmodule
