{
  "top": "rtx_port",
  "files": [
    "build/eco/source/rtl/rtx_pkg.sv",
    "build/eco/source/rtl/sync_bit.sv",
    "build/eco/source/rtl/reset_sync.sv",
    "build/eco/source/rtl/clock_gate.sv",
    "build/eco/source/rtl/sram_256x64.sv",
    "build/eco/source/rtl/sram_256x34.sv",
    "build/eco/source/rtl/crc24_beat.sv",
    "build/eco/source/rtl/beat_fifo.sv",
    "build/eco/source/rtl/reg_port.sv",
    "build/eco/source/rtl/metal_tie.sv",
    "build/eco/source/rtl/csr.sv",
    "build/eco/source/rtl/script_sequencer.sv",
    "build/eco/source/rtl/payload_generator.sv",
    "build/eco/source/rtl/burst_encoder.sv",
    "build/eco/source/rtl/retransmit_buffer.sv",
    "build/eco/source/rtl/replay_controller.sv",
    "build/eco/source/rtl/fault_table.sv",
    "build/eco/source/rtl/lane_striper.sv",
    "build/eco/source/rtl/receive_checker.sv",
    "build/eco/source/rtl/capture_port.sv",
    "build/eco/source/rtl/rtx_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rtx_port_tb",
    "files": [
      "build/eco/source/tb/models/fakeram_256x64.v",
      "build/eco/source/tb/models/fakeram7_256x34.v",
      "build/eco/source/tb/rtx_port_model.sv",
      "build/eco/source/tb/rtx_port_tb.sv"
    ],
    "inc": [
      "build/eco/source/tb"
    ],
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
  "model": "build/eco/source/tb/rtx_port_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
