{
  "top": "camera",
  "files": [
    "rtl/hymettus_pkg.sv",
    "rtl/common/*.sv",
    "rtl/camera/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hymettus_tb",
    "files": [
      "rtl/merge/*.sv",
      "rtl/top/*.sv",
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
    ],
    "instance": "dut.u_camera0"
  },
  "spec": "doc/specification.rst",
  "model": "model/hymettus_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/camera/setup.tcl",
    "sdc": [
      "constraints/camera_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
