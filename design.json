{
  "top": "ldt",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "axi_clk", "period_ns": 17.39, "target_ns": 17.39},
    {"port": "jtag_tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": false},
    {"port": "jtag_trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ldt_tb",
    "files": ["tb/ldt_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ldt_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/ldt_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
