{
  "top": "rdo_periphery",
  "files": [
    "rtl/rdo_config_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/region_arbiter.sv",
    "rtl/cluster_builder.sv",
    "rtl/region_buffer.sv",
    "rtl/region_unit.sv",
    "rtl/strobe_manager.sv",
    "rtl/frame_builder.sv",
    "rtl/reg_file.sv",
    "rtl/reg_port.sv",
    "rtl/rdo_periphery.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.518, "target_ns": 7.518},
    {"port": "reg_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rdo_periphery_tb",
    "files": ["tb/rdo_tb_pkg.sv", "tb/rdo_periphery_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=directed +seed=1",
      "+test=random +seed=2 +recovery=random",
      "+test=backtoback +seed=3",
      "+test=backtoback +seed=4 +recovery=random",
      "+test=latency +seed=5",
      "+test=bufferfull +seed=6",
      "+test=slots +seed=7",
      "+test=masks +seed=8",
      "+test=stuck +seed=9 +recovery=random",
      "+test=reset +seed=10",
      "+test=regreset +seed=11",
      "+test=workload +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rdo_model.py",
  "macros": ["RM_IHPSG13_2P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "output_words_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
