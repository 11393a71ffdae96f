{
  "top": "txbf_part",
  "files": [
    "rtl/txbf_pkg.sv",
    "rtl/txbf_part.sv",
    "rtl/txbf_reset_sync.sv",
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
    {"port": "clk", "period_ns": 7.407, "target_ns": 7.407}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "hull_txbf_tb",
    "instance": "dut.u_part0",
    "files": [
      "rtl/hull_txbf.sv",
      "rtl/txbf_apb_bridge.sv",
      "rtl/txbf_registers.sv",
      "rtl/txbf_config_master.sv",
      "rtl/txbf_sequencer.sv",
      "rtl/txbf_bist_controller.sv",
      "rtl/txbf_tap.sv",
      "rtl/txbf_pulser_stage.sv",
      "rtl/txbf_sync.sv",
      "tb/hull_txbf_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=extremes",
      "+test=core_reset",
      "+test=apb_reset",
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
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/txbf_part/config.mk",
    "sdc": ["constraints/txbf_part/flow.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
