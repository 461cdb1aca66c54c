{
  "top": "bsc_top",
  "files": [
    "rtl/bsc_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/phase_tree.sv",
    "rtl/weight_unit.sv",
    "rtl/bsc_tile.sv",
    "rtl/ahb_slave.sv",
    "rtl/core_regs.sv",
    "rtl/engine_multiplier.sv",
    "rtl/pointing_engine.sv",
    "rtl/handover_history.sv",
    "rtl/handover_ctrl.sv",
    "rtl/feeder.sv",
    "rtl/lane_ports.sv",
    "rtl/bsc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.52, "target_ns": 7.52},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "bsc_tb",
    "files": ["tb/bsc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload", "+test=backpressure", "+test=acquisition", "+test=handover", "+test=shadow", "+test=strobes", "+test=reset_core", "+test=reset_fabric", "+test=reset_both", "+test=beam_status", "+test=event_order"]
  },
  "spec": "doc/specification.rst",
  "model": "model/bsc_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "bsc_tile"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/bsc_top.mk", "sdc": ["constraints/bsc_top/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
