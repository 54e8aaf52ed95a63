{
  "top": "pnt_partition",
  "files": [
    "rtl/pnt_clock_gate.sv",
    "rtl/pnt_sram.sv",
    "rtl/pnt_multiply.sv",
    "rtl/pnt_pipe.sv",
    "rtl/pnt_lanes.sv",
    "rtl/pnt_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kagera_pnt_tb",
    "files": [
      "rtl/pnt_sync.sv",
      "rtl/pnt_reset.sv",
      "rtl/pnt_input.sv",
      "rtl/pnt_output.sv",
      "rtl/pnt_cfg_bridge.sv",
      "rtl/pnt_regbank.sv",
      "rtl/pnt_reject_count.sv",
      "rtl/pnt_return.sv",
      "rtl/pnt_state_engine.sv",
      "rtl/kagera_pnt.sv",
      "model/fakeram_256x128.sv",
      "model/pnt_model_pkg.sv",
      "tb/kagera_pnt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=settings",
      "+test=engine",
      "+test=skew",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=both_reset",
      "+test=extremes",
      "+test=converge",
      "+test=stream_errors"
    ],
    "instance": "dut.gen_partition[0].u_partition"
  },
  "spec": "doc/interface.rst",
  "model": "model/pnt_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pnt_partition/config.mk",
    "sdc": [
      "constraints/pnt_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}