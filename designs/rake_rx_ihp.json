{
  "top": "rake_rx",
  "files": ["rtl/*.sv", "rtl/ihp/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 9.688, "target_ns": 9.688},
    {"port": "clk_fe", "period_ns": 25.431, "target_ns": 25.431},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fe_n", "active": "low", "sync": false},
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {"top": "tb_rake_rx", "files": ["tb/tb_rake_rx.sv"], "inc": [], "data": ["tests/cases"],
            "plusargs": ["+test=workload"]},
  "spec": "doc/plan.rst",
  "model": "model/rake_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/rake_rx_func.sdc"]},
  "goal": {"figure": "bench_symbol_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
