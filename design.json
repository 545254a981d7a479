{
  "top": "eru",
  "files": [
    "rtl/eru_pkg.sv",
    "rtl/eru_secded_pkg.sv",
    "rtl/eru_icg.sv",
    "rtl/eru_sync.sv",
    "rtl/eru_reset_sync.sv",
    "rtl/eru_sram_key.sv",
    "rtl/eru_sram_ctx.sv",
    "rtl/eru_ingress.sv",
    "rtl/eru_parser.sv",
    "rtl/eru_hash.sv",
    "rtl/eru_key_lookup.sv",
    "rtl/eru_ctx_lookup.sv",
    "rtl/eru_delay.sv",
    "rtl/eru_header.sv",
    "rtl/eru_xbar.sv",
    "rtl/eru_egress.sv",
    "rtl/eru_table.sv",
    "rtl/eru_ahb.sv",
    "rtl/eru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ahb",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "eru_tb",
    "files": [
      "model/eru_model_pkg.sv",
      "tb/eru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=3",
      "+test=exceptions",
      "+test=tables",
      "+test=ecc",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_both",
      "+test=ahb",
      "+test=model",
      "+test=random +seed=7",
      "+test=holes"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/eru_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/eru_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_segment_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Kemnitz, Test und Verlässlichkeit, H4"
    ]
  }
}
