{
  "top": "tumen_dc",
  "files": ["rtl/tumen_pkg.sv", "rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "clk_link", "period_ns": 6.25, "target_ns": 6.25},
    {"port": "clk_cfg", "period_ns": 25, "target_ns": 25},
    {"port": "scan_clk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_link_n", "active": "low", "sync": false},
    {"port": "rst_cfg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tumen_dc_tb",
    "files": [
      "model/tumen_model_pkg.sv",
      "tb/tumen_upset_pkg.sv",
      "tb/tumen_macro_pkg.sv",
      "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv",
      "tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv",
      "tb/tumen_dc_if.sv",
      "tb/tumen_bench_pkg.sv",
      "tb/tumen_dc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=upsets +seed=2",
      "+test=reset_link +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_cfg +seed=5",
      "+test=skew +seed=6",
      "+test=truncate +seed=7",
      "+test=one_uplink +seed=8",
      "+test=striping +seed=9",
      "+test=errors +seed=10",
      "+test=event_number +seed=11",
      "+test=capture +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tumen_model_pkg.sv",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": ["constraints/func.sdc"]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
