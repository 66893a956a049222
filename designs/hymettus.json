{
  "top": "hymettus",
  "files": [
    "rtl/hymettus_pkg.sv",
    "rtl/common/*.sv",
    "rtl/camera/*.sv",
    "rtl/merge/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    },
    {
      "port": "ts_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ts_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hymettus_tb",
    "files": [
      "tb/hymettus_tb_pkg.sv",
      "tb/hymettus_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/header_errors.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=host_stall +seed=3",
      "+test=ring_wrap +seed=5",
      "+test=mixed_lengths +seed=7",
      "+test=time_wrap +seed=11",
      "+test=header_errors",
      "+test=axi_errors +seed=13",
      "+test=registers",
      "+test=reset_core +seed=17",
      "+test=reset_ts +seed=19",
      "+test=reset_both +seed=23"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hymettus_model.py",
  "macros": [
    "fakeram_256x64",
    "camera",
    "merge"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hymettus/setup.tcl",
    "sdc": [
      "constraints/hymettus_func.sdc"
    ]
  },
  "goal": {
    "figure": "write_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
