{
  "top": "dmap_ihp",
  "files": [
    "rtl/dmap_tables_pkg.sv",
    "rtl/dmap_pipe.sv",
    "rtl/dmap_sync.sv",
    "rtl/dmap_reset_sync.sv",
    "rtl/dmap_clock_gate_ihp.sv",
    "rtl/dmap_input.sv",
    "rtl/dmap_kappa.sv",
    "rtl/dmap_cordic.sv",
    "rtl/dmap_ring_terms.sv",
    "rtl/dmap_metric_unit.sv",
    "rtl/dmap_maxlog.sv",
    "rtl/dmap_llr.sv",
    "rtl/dmap_config.sv",
    "rtl/dmap_apb.sv",
    "rtl/dmap_core.sv",
    "rtl/dmap_ihp.sv"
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
      "tb/dmap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spacing",
      "+test=commit",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_min",
      "+test=reset_request",
      "+test=reset_wait",
      "+test=extreme",
      "+test=registers"
    ],
    "timescale": "1ns/1ps",
    "defines": {
      "DMAP_IHP": "1"
    }
  },
  "spec": "doc/plan.rst",
  "model": "model/dmap_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dmap_ihp/setup.tcl",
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
