{
  "top": "runoff",
  "files": [
    "rtl/runoff_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_256x64.sv",
    "rtl/shear_h1.sv",
    "rtl/lane_ctrl.sv",
    "rtl/lane_cfg.sv",
    "rtl/rotbuf.sv",
    "rtl/read_seq.sv",
    "rtl/shear_v.sv",
    "rtl/shear_h2.sv",
    "rtl/tof_acc.sv",
    "rtl/runoff_lane.sv",
    "rtl/reset_sync.sv",
    "rtl/ingress.sv",
    "rtl/cfg_decoder.sv",
    "rtl/sequencer.sv",
    "rtl/prompt_fifo.sv",
    "rtl/merge.sv",
    "rtl/ratio_unit.sv",
    "rtl/ratio_out.sv",
    "rtl/mbist.sv",
    "rtl/runoff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "runoff_tb",
    "files": [
      "tb/runoff_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=sweep",
      "+test=backpressure",
      "+test=reset",
      "+test=config",
      "+test=drain",
      "+test=zeroden",
      "+test=mbist",
      "+test=mbist_mid",
      "+test=mbist_race"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/runoff_model.py",
  "macros": [
    "fakeram_256x64",
    "runoff_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/runoff_func.sdc"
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
