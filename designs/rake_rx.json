{
  "top": "rake_rx",
  "files": ["rtl/*.sv", "rtl/sky130/*.sv"],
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
  "bench": {"top": "tb_rake_rx", "files": ["tb/tb_apb_monitor.sv", "tb/tb_symbol_monitor.sv", "tb/tb_rake_rx.sv"], "inc": [], "data": ["tests/cases"],
            "timescale": "1ns/1ps", "seconds": 150,
            "plusargs": ["+test=workload", "+test=offsets", "+test=reassign", "+test=config", "+test=tagerr", "+test=backpressure",
                         "+test=apb", "+test=resets", "+test=crossing", "+test=phase",
                         "+test=random_start +verilator+rand+reset+2 +verilator+seed+11", "+test=manager"]},
  "spec": "doc/plan.rst",
  "model": "model/rake_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/rake_rx_func.sdc"]},
  "goal": {"figure": "bench_symbol_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
