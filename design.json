{
  "top": "bzura",
  "files": [
    "rtl/bzura.sv",
    "rtl/bzura_axis.sv",
    "rtl/bzura_binning.sv",
    "rtl/bzura_clock_gate.sv",
    "rtl/bzura_cnn.sv",
    "rtl/bzura_cnn_activation.sv",
    "rtl/bzura_cnn_array.sv",
    "rtl/bzura_cnn_lane.sv",
    "rtl/bzura_cnn_post.sv",
    "rtl/bzura_cnn_sequencer.sv",
    "rtl/bzura_cnn_spine.sv",
    "rtl/bzura_cnn_weight_feed.sv",
    "rtl/bzura_cnn_weight_store.sv",
    "rtl/bzura_const_store.sv",
    "rtl/bzura_divide.sv",
    "rtl/bzura_input.sv",
    "rtl/bzura_moment.sv",
    "rtl/bzura_output.sv",
    "rtl/bzura_prefix_adder.sv",
    "rtl/bzura_reset_sync.sv",
    "rtl/bzura_ring.sv",
    "rtl/bzura_ring_fifo.sv",
    "rtl/bzura_ring_handshake.sv",
    "rtl/bzura_ring_parser.sv",
    "rtl/bzura_ring_port.sv",
    "rtl/bzura_scheduler.sv",
    "rtl/bzura_sram_128x64.sv",
    "rtl/bzura_sram_64x256.sv",
    "rtl/bzura_sram_64x28.sv",
    "rtl/bzura_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.693,
      "target_ns": 0.693
    },
    {
      "port": "ring_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bzura_tb",
    "files": [
      "tb/bzura_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=empty",
      "+test=onejet",
      "+test=collide",
      "+test=protocol",
      "+test=reload",
      "+test=ringreset",
      "+test=corereset",
      "+test=fiforeset",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bzura_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/bzura_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_jet_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
