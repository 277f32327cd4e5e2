{
  "top": "session_dispatch",
  "files": [
    "build/eco/ctr32/src/rtl/common/clock_gate.sv",
    "build/eco/ctr32/src/rtl/common/ram_256x128.sv",
    "build/eco/ctr32/src/rtl/common/ram_256x32.sv",
    "build/eco/ctr32/src/rtl/common/regfile_64x64.sv",
    "build/eco/ctr32/src/rtl/dispatch/dispatch_pkg.sv",
    "build/eco/ctr32/src/rtl/dispatch/dispatch_beat_former.sv",
    "build/eco/ctr32/src/rtl/dispatch/dispatch_done_queue.sv",
    "build/eco/ctr32/src/rtl/dispatch/dispatch_forwarding.sv",
    "build/eco/ctr32/src/rtl/dispatch/dispatch_inflight.sv",
    "build/eco/ctr32/src/rtl/dispatch/dispatch_input_stage.sv",
    "build/eco/ctr32/src/rtl/dispatch/dispatch_issue_queue.sv",
    "build/eco/ctr32/src/rtl/dispatch/dispatch_issue_stage.sv",
    "build/eco/ctr32/src/rtl/dispatch/dispatch_request_port.sv",
    "build/eco/ctr32/src/rtl/dispatch/dispatch_residency.sv",
    "build/eco/ctr32/src/rtl/dispatch/dispatch_set_aside.sv",
    "build/eco/ctr32/src/rtl/dispatch/session_dispatch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
      "build/eco/ctr32/src/rtl/common/ram_64x256.sv",
      "build/eco/ctr32/src/rtl/common/ram_256x64.sv",
      "build/eco/ctr32/src/rtl/engine/engine_pkg.sv",
      "build/eco/ctr32/src/rtl/engine/engine_benes.sv",
      "build/eco/ctr32/src/rtl/engine/engine_datapath.sv",
      "build/eco/ctr32/src/rtl/engine/engine_des_function.sv",
      "build/eco/ctr32/src/rtl/engine/engine_gf_inverse.sv",
      "build/eco/ctr32/src/rtl/engine/engine_gf_multiply.sv",
      "build/eco/ctr32/src/rtl/engine/engine_input_buffer.sv",
      "build/eco/ctr32/src/rtl/engine/engine_mix_columns.sv",
      "build/eco/ctr32/src/rtl/engine/engine_register_file.sv",
      "build/eco/ctr32/src/rtl/engine/engine_response.sv",
      "build/eco/ctr32/src/rtl/engine/engine_sbox.sv",
      "build/eco/ctr32/src/rtl/engine/engine_sequencer.sv",
      "build/eco/ctr32/src/rtl/engine/engine_x1_unit.sv",
      "build/eco/ctr32/src/rtl/engine/engine_x2_unit.sv",
      "build/eco/ctr32/src/rtl/engine/cipher_engine.sv",
      "build/eco/ctr32/src/rtl/top/config_decode.sv",
      "build/eco/ctr32/src/rtl/top/egress_merge.sv",
      "build/eco/ctr32/src/rtl/top/egress_port_registers.sv",
      "build/eco/ctr32/src/rtl/top/egress_station.sv",
      "build/eco/ctr32/src/rtl/top/ingress_buffer.sv",
      "build/eco/ctr32/src/rtl/top/ingress_port_registers.sv",
      "build/eco/ctr32/src/rtl/top/merge_buffer.sv",
      "build/eco/ctr32/src/rtl/top/request_station.sv",
      "build/eco/ctr32/src/rtl/top/reset_registers.sv",
      "build/eco/ctr32/src/rtl/top/round_robin_arbiter.sv",
      "build/eco/ctr32/src/rtl/top/crypto_tile.sv",
      "build/eco/ctr32/src/tb/watchdog.sv",
      "build/eco/ctr32/src/tb/result_scoreboard.sv",
      "build/eco/ctr32/src/tb/egress_stop.sv",
      "build/eco/ctr32/src/tb/interval_monitor.sv",
      "build/eco/ctr32/src/tb/crypto_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/ctr32/src/tb/vectors",
      "build/eco/ctr32/src/ucode"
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
    "instance": "dut.u_dispatch"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/ctr32/src/model/tile.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/levels/session_dispatch.tcl",
    "sdc": [
      "constraints/session_dispatch.func.sdc",
      "constraints/session_dispatch.shift.sdc"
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
