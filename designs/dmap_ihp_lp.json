{
  "top": "dmap_ihp",
  "files": [
    "build/dmap_ihp_lp/src/rtl/dmap_tables_pkg.sv",
    "build/dmap_ihp_lp/src/rtl/dmap_pipe.sv",
    "build/dmap_ihp_lp/src/rtl/dmap_sync.sv",
    "build/dmap_ihp_lp/src/rtl/dmap_reset_sync.sv",
    "build/dmap_ihp_lp/src/rtl/dmap_clock_gate_ihp.sv",
    "build/dmap_ihp_lp/src/rtl/dmap_input.sv",
    "build/dmap_ihp_lp/src/rtl/dmap_kappa.sv",
    "build/dmap_ihp_lp/src/rtl/dmap_cordic.sv",
    "build/dmap_ihp_lp/src/rtl/dmap_ring_terms.sv",
    "build/dmap_ihp_lp/src/rtl/dmap_metric_unit.sv",
    "build/dmap_ihp_lp/src/rtl/dmap_maxlog.sv",
    "build/dmap_ihp_lp/src/rtl/dmap_llr.sv",
    "build/dmap_ihp_lp/src/rtl/dmap_config.sv",
    "build/dmap_ihp_lp/src/rtl/dmap_apb.sv",
    "build/dmap_ihp_lp/src/rtl/dmap_core.sv",
    "build/dmap_ihp_lp/src/rtl/dmap_ihp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 5.464,
      "target_ns": 5.464
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
      "build/dmap_ihp_lp/src/tb/dmap_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/dmap_ihp_lp/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/dmap_ihp_lp/src/tests/cases",
      "+test=spacing +cases=build/dmap_ihp_lp/src/tests/cases",
      "+test=commit +cases=build/dmap_ihp_lp/src/tests/cases",
      "+test=reset_core +cases=build/dmap_ihp_lp/src/tests/cases",
      "+test=reset_apb +cases=build/dmap_ihp_lp/src/tests/cases",
      "+test=reset_min +cases=build/dmap_ihp_lp/src/tests/cases",
      "+test=reset_request +cases=build/dmap_ihp_lp/src/tests/cases",
      "+test=reset_wait +cases=build/dmap_ihp_lp/src/tests/cases",
      "+test=extreme +cases=build/dmap_ihp_lp/src/tests/cases",
      "+test=registers +cases=build/dmap_ihp_lp/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "defines": {
      "DMAP_IHP": "1"
    }
  },
  "spec": "doc/plan.rst",
  "model": "build/dmap_ihp_lp/src/model/dmap_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dmap_ihp_lp/setup.tcl",
    "sdc": [
      "constraints/dmap_ihp_func.sdc"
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
