{
  "top": "kagera_pnt",
  "files": [
    "rtl/pnt_clock_gate.sv",
    "rtl/pnt_sram.sv",
    "rtl/pnt_multiply.sv",
    "rtl/pnt_pipe.sv",
    "rtl/pnt_lanes.sv",
    "rtl/pnt_partition.sv",
    "rtl/pnt_sync.sv",
    "rtl/pnt_reset.sv",
    "rtl/pnt_input.sv",
    "rtl/pnt_output.sv",
    "rtl/pnt_cfg_bridge.sv",
    "rtl/pnt_regbank.sv",
    "rtl/pnt_reject_count.sv",
    "rtl/pnt_return.sv",
    "rtl/pnt_state_engine.sv",
    "rtl/kagera_pnt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "clk_cfg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kagera_pnt_tb",
    "files": [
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
      "+test=bundle_reset",
      "+test=extremes",
      "+test=converge",
      "+test=stream_errors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pnt_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "pnt_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kagera_pnt/config.mk",
    "sdc": [
      "constraints/kagera_pnt.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": 512
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}