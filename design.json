{
  "top": "cld_chip",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "host_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "flash_dqs", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "host_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cld_tb",
    "files": ["tb/cld_tb_pkg.sv", "tb/cld_flash_model.sv", "tb/cld_host_model.sv", "tb/cld_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2 +skew_ns=0 +latency_ns=5 +ready_lag=0",
      "+test=random +seed=3 +latency_ns=1 +ready_lag=1",
      "+test=hazards",
      "+test=protocol",
      "+test=lengths",
      "+test=corrupt +skew_ns=0 +latency_ns=1",
      "+test=reset_host",
      "+test=reset_core",
      "+test=reset_sweep",
      "+test=bist"
    ]
  },
  "spec": "doc/interface.rst",
  "model": ["model/decompress.tcl", "model/compress.tcl", "model/image.tcl"],
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_hit_words_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
