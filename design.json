{
  "top": "l2_slice",
  "files": [
    "rtl/secded64_enc.sv",
    "rtl/secded64_dec.sv",
    "rtl/secded27_enc.sv",
    "rtl/secded27_dec.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/sram_tag.sv",
    "rtl/sram_data.sv",
    "rtl/sram_check.sv",
    "rtl/sram_log.sv",
    "rtl/epoch_state.sv",
    "rtl/response_queue.sv",
    "rtl/log_queue.sv",
    "rtl/ring_node.sv",
    "rtl/hazard_ctrl.sv",
    "rtl/data_banks.sv",
    "rtl/tag_pipe.sv",
    "rtl/l2_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "l2_slice_tb",
    "files": [
      "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
      "tb/l2_slice_model_pkg.sv",
      "tb/l2_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=hazards",
      "+test=ecc",
      "+test=reset",
      "+test=ring",
      "+test=sweep"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/l2_slice_model_pkg.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}