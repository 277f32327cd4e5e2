// Engine register taps for the latency monitor
bind cipher_engine engine_probe probe (
  .req_valid (in_valid),
  .req_ctrl  (in_ctrl),
  .rsp_valid (rsp_valid),
  .rsp_ctrl  (rsp_ctrl)
);
