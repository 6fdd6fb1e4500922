{
  "top": "bzura",
  "files": [
    "build/eco2/src/rtl/bzura.sv",
    "build/eco2/src/rtl/bzura_axis.sv",
    "build/eco2/src/rtl/bzura_binning.sv",
    "build/eco2/src/rtl/bzura_clock_gate.sv",
    "build/eco2/src/rtl/bzura_cnn.sv",
    "build/eco2/src/rtl/bzura_cnn_activation.sv",
    "build/eco2/src/rtl/bzura_cnn_array.sv",
    "build/eco2/src/rtl/bzura_cnn_lane.sv",
    "build/eco2/src/rtl/bzura_cnn_post.sv",
    "build/eco2/src/rtl/bzura_cnn_sequencer.sv",
    "build/eco2/src/rtl/bzura_cnn_spine.sv",
    "build/eco2/src/rtl/bzura_cnn_weight_feed.sv",
    "build/eco2/src/rtl/bzura_cnn_weight_store.sv",
    "build/eco2/src/rtl/bzura_const_store.sv",
    "build/eco2/src/rtl/bzura_divide.sv",
    "build/eco2/src/rtl/bzura_input.sv",
    "build/eco2/src/rtl/bzura_moment.sv",
    "build/eco2/src/rtl/bzura_output.sv",
    "build/eco2/src/rtl/bzura_prefix_adder.sv",
    "build/eco2/src/rtl/bzura_reset_sync.sv",
    "build/eco2/src/rtl/bzura_ring.sv",
    "build/eco2/src/rtl/bzura_ring_fifo.sv",
    "build/eco2/src/rtl/bzura_ring_handshake.sv",
    "build/eco2/src/rtl/bzura_ring_parser.sv",
    "build/eco2/src/rtl/bzura_ring_port.sv",
    "build/eco2/src/rtl/bzura_scheduler.sv",
    "build/eco2/src/rtl/bzura_sram_128x64.sv",
    "build/eco2/src/rtl/bzura_sram_64x256.sv",
    "build/eco2/src/rtl/bzura_sram_64x28.sv",
    "build/eco2/src/rtl/bzura_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.656,
      "target_ns": 0.656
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
      "build/fast/src/tb/bzura_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fast"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=tests/cases/fast",
      "+test=empty +cases=tests/cases/fast",
      "+test=onejet +cases=tests/cases/fast",
      "+test=collide +cases=tests/cases/fast",
      "+test=protocol +cases=tests/cases/fast",
      "+test=reload +cases=tests/cases/fast",
      "+test=ringreset +cases=tests/cases/fast",
      "+test=corereset +cases=tests/cases/fast",
      "+test=fiforeset +cases=tests/cases/fast",
      "+test=random +cases=tests/cases/fast",
      "+test=framing +cases=tests/cases/fast",
      "+test=edges +cases=tests/cases/fast"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco2/src/model/bzura_model.py",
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
