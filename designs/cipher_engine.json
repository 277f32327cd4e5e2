{
  "top": "cipher_engine",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/ram_256x128.sv",
    "rtl/common/ram_64x256.sv",
    "rtl/common/ram_256x64.sv",
    "rtl/engine/engine_pkg.sv",
    "rtl/engine/engine_benes.sv",
    "rtl/engine/engine_datapath.sv",
    "rtl/engine/engine_des_function.sv",
    "rtl/engine/engine_gf_inverse.sv",
    "rtl/engine/engine_gf_multiply.sv",
    "rtl/engine/engine_input_buffer.sv",
    "rtl/engine/engine_mix_columns.sv",
    "rtl/engine/engine_register_file.sv",
    "rtl/engine/engine_response.sv",
    "rtl/engine/engine_sbox.sv",
    "rtl/engine/engine_sequencer.sv",
    "rtl/engine/engine_x1_unit.sv",
    "rtl/engine/engine_x2_unit.sv",
    "rtl/engine/cipher_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "crypto_tile_tb",
    "files": [
      "rtl/common/ram_256x32.sv",
      "rtl/common/regfile_64x64.sv",
      "rtl/dispatch/dispatch_pkg.sv",
      "rtl/dispatch/dispatch_beat_former.sv",
      "rtl/dispatch/dispatch_done_queue.sv",
      "rtl/dispatch/dispatch_forwarding.sv",
      "rtl/dispatch/dispatch_inflight.sv",
      "rtl/dispatch/dispatch_input_stage.sv",
      "rtl/dispatch/dispatch_issue_queue.sv",
      "rtl/dispatch/dispatch_issue_stage.sv",
      "rtl/dispatch/dispatch_request_port.sv",
      "rtl/dispatch/dispatch_residency.sv",
      "rtl/dispatch/dispatch_set_aside.sv",
      "rtl/dispatch/session_dispatch.sv",
      "rtl/top/config_decode.sv",
      "rtl/top/egress_merge.sv",
      "rtl/top/egress_port_registers.sv",
      "rtl/top/egress_station.sv",
      "rtl/top/ingress_buffer.sv",
      "rtl/top/ingress_port_registers.sv",
      "rtl/top/merge_buffer.sv",
      "rtl/top/request_station.sv",
      "rtl/top/reset_registers.sv",
      "rtl/top/round_robin_arbiter.sv",
      "rtl/top/crypto_tile.sv",
      "tb/watchdog.sv",
      "tb/result_scoreboard.sv",
      "tb/egress_stop.sv",
      "tb/interval_monitor.sv",
      "tb/result_timing.sv",
      "tb/packet_monitor.sv",
      "tb/crypto_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors",
      "ucode"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=modes_aes +seed=1",
      "+test=modes_sm4_camellia +seed=2",
      "+test=modes_tdes +seed=3",
      "+test=config +seed=4 +verilator+rand+reset+2",
      "+test=forwarding +seed=5",
      "+test=chained +seed=6",
      "+test=newsession +seed=7",
      "+test=pairs +seed=8",
      "+test=rekey +seed=9",
      "+test=burst +seed=10",
      "+test=reset +seed=11 +verilator+rand+reset+2",
      "+test=workload +seed=12"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_engine_0"
  },
  "spec": "doc/spec.rst",
  "model": "model/tile.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/levels/cipher_engine.tcl",
    "sdc": [
      "constraints/cipher_engine.func.sdc",
      "constraints/cipher_engine.shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
