{
  "top": "ammer_xbar",
  "files": [
    "rtl/ax_pkg.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fab_a",
      "period_ns": 7.042,
      "target_ns": 7.042
    },
    {
      "port": "fab_b",
      "period_ns": 14.085,
      "target_ns": 14.085
    },
    {
      "port": "link_a",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "link_b",
      "period_ns": 26.667,
      "target_ns": 26.667
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "fab_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ammer_xbar_tb",
    "files": [
      "tb/ammer_xbar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=rate",
      "+test=fabric_apb",
      "+test=rejects",
      "+test=wide_port",
      "+test=collisions",
      "+test=blockage",
      "+test=broadcasts",
      "+test=fields"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ax_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ammer_xbar.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_mb_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Serial Attached SCSI Architecture"
    ]
  }
}
