{
  "top": "olifants",
  "files": [
    "rtl/olifants_pkg.sv",
    "rtl/interp_coefficients_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/olifants.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 10, "target_ns": 10},
    {"port": "adc_clk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "olifants_tb",
    "files": ["tb/olifants_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/olifants_model.py",
  "macros": ["RM_IHPSG13_2P_512x16_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_sum", "claimed": 4},
  "lineage": {"kind": "own", "documents": []}
}
