{
  "top": "bsc_tile",
  "files": [
    "rtl/bsc_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/phase_tree.sv",
    "rtl/weight_unit.sv",
    "rtl/bsc_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.52, "target_ns": 7.52}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "bsc_tb",
    "files": [
      "rtl/sram_256x64.sv",
      "rtl/ahb_slave.sv",
      "rtl/core_regs.sv",
      "rtl/engine_multiplier.sv",
      "rtl/pointing_engine.sv",
      "rtl/handover_history.sv",
      "rtl/handover_ctrl.sv",
      "rtl/feeder.sv",
      "rtl/lane_ports.sv",
      "rtl/bsc_top.sv",
      "tb/bsc_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_tile0",
    "plusargs": ["+test=workload", "+test=backpressure", "+test=acquisition", "+test=handover", "+test=shadow", "+test=strobes", "+test=reset_core", "+test=reset_fabric", "+test=reset_both"]
  },
  "spec": "doc/specification.rst",
  "model": "model/bsc_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/bsc_tile.mk", "sdc": ["constraints/bsc_tile/flow.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
