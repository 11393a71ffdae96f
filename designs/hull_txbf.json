{
  "top": "hull_txbf",
  "files": [
    "rtl/txbf_pkg.sv",
    "rtl/hull_txbf.sv",
    "rtl/txbf_apb_bridge.sv",
    "rtl/txbf_registers.sv",
    "rtl/txbf_config_master.sv",
    "rtl/txbf_sequencer.sv",
    "rtl/txbf_bist_controller.sv",
    "rtl/txbf_tap.sv",
    "rtl/txbf_pulser_stage.sv",
    "rtl/txbf_sync.sv",
    "rtl/txbf_reset_sync.sv",
    "rtl/txbf_part.sv",
    "rtl/txbf_config_port.sv",
    "rtl/txbf_line_loader.sv",
    "rtl/txbf_readback_stage.sv",
    "rtl/txbf_sram_256x64.sv",
    "rtl/txbf_bist_collar.sv",
    "rtl/txbf_clock_gate.sv",
    "rtl/txbf_datapath.sv",
    "rtl/txbf_element.sv",
    "rtl/txbf_wave_port.sv",
    "rtl/txbf_dp_pair_select.sv",
    "rtl/txbf_interpolator.sv",
    "rtl/txbf_multiplier.sv",
    "rtl/txbf_loop_engine.sv",
    "rtl/txbf_output_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",  "period_ns": 7.407, "target_ns": 7.407},
    {"port": "pclk", "period_ns": 20.0,  "target_ns": 20.0},
    {"port": "tck",  "period_ns": 50.0,  "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false},
    {"port": "trst_n",  "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hull_txbf_tb",
    "files": ["tb/hull_txbf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=extremes",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb_reset_sweep",
      "+test=short_reset",
      "+test=tap",
      "+test=line_spacing",
      "+test=bist_apb",
      "+test=bist_tap",
      "+test=registers",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/txbf_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "txbf_part"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hull_txbf/config.mk",
    "sdc": ["constraints/hull_txbf/flow.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
