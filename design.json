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
    "files": ["tb/*.sv"],
    "inc": [],
    "data": [],
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": ["model/decompress.tcl", "model/compress.tcl", "model/image.tcl"],
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_hit_words_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
