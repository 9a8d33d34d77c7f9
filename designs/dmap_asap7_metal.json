{
  "top": "dmap_asap7",
  "files": [
    "build/dmap_asap7_metal/src/rtl/dmap_tables_pkg.sv",
    "build/dmap_asap7_metal/src/rtl/dmap_pipe.sv",
    "build/dmap_asap7_metal/src/rtl/dmap_sync.sv",
    "build/dmap_asap7_metal/src/rtl/dmap_reset_sync.sv",
    "build/dmap_asap7_metal/src/rtl/dmap_clock_gate_asap7.sv",
    "build/dmap_asap7_metal/src/rtl/dmap_input.sv",
    "build/dmap_asap7_metal/src/rtl/dmap_kappa.sv",
    "build/dmap_asap7_metal/src/rtl/dmap_cordic.sv",
    "build/dmap_asap7_metal/src/rtl/dmap_ring_terms.sv",
    "build/dmap_asap7_metal/src/rtl/dmap_metric_unit.sv",
    "build/dmap_asap7_metal/src/rtl/dmap_maxlog.sv",
    "build/dmap_asap7_metal/src/rtl/dmap_llr.sv",
    "build/dmap_asap7_metal/src/rtl/dmap_config.sv",
    "build/dmap_asap7_metal/src/rtl/dmap_apb.sv",
    "build/dmap_asap7_metal/src/rtl/dmap_core.sv",
    "build/dmap_asap7_metal/src/rtl/dmap_asap7.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmap_tb",
    "files": [
      "build/dmap_asap7_metal/src/tb/dmap_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/dmap_asap7_metal/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/dmap_asap7_metal/src/tests/cases",
      "+test=spacing +cases=build/dmap_asap7_metal/src/tests/cases",
      "+test=commit +cases=build/dmap_asap7_metal/src/tests/cases",
      "+test=reset_core +cases=build/dmap_asap7_metal/src/tests/cases",
      "+test=reset_apb +cases=build/dmap_asap7_metal/src/tests/cases",
      "+test=reset_min +cases=build/dmap_asap7_metal/src/tests/cases",
      "+test=reset_request +cases=build/dmap_asap7_metal/src/tests/cases",
      "+test=reset_wait +cases=build/dmap_asap7_metal/src/tests/cases",
      "+test=extreme +cases=build/dmap_asap7_metal/src/tests/cases",
      "+test=limit +cases=build/dmap_asap7_metal/src/tests/cases",
      "+test=registers +cases=build/dmap_asap7_metal/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/dmap_asap7_metal/src/model/dmap_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dmap_asap7/setup.tcl",
    "sdc": [
      "constraints/dmap_asap7_func.sdc"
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
