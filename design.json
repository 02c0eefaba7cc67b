{
  "top": "rtx_port",
  "files": [
    "rtl/rtx_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x34.sv",
    "rtl/crc24_beat.sv",
    "rtl/beat_fifo.sv",
    "rtl/reg_port.sv",
    "rtl/metal_tie.sv",
    "rtl/csr.sv",
    "rtl/script_sequencer.sv",
    "rtl/payload_generator.sv",
    "rtl/burst_encoder.sv",
    "rtl/retransmit_buffer.sv",
    "rtl/replay_controller.sv",
    "rtl/fault_table.sv",
    "rtl/lane_striper.sv",
    "rtl/receive_checker.sv",
    "rtl/capture_port.sv",
    "rtl/rtx_port.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rtx_port_tb",
    "files": [
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram7_256x34.v",
      "tb/rtx_port_model.sv",
      "tb/rtx_port_tb.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=replay",
      "+test=rewind",
      "+test=backpressure",
      "+test=flow",
      "+test=resets +seed=3",
      "+test=registers",
      "+test=faults",
      "+test=receive",
      "+test=capture",
      "+test=parity +ram_flip_word=fa8ea1325df75141 +ram_flip_bit=17"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rtx_port_model.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
