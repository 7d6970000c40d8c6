{
  "top": "cde_engine",
  "files": [
    "rtl/cde_pkg.sv",
    "rtl/cde_clock_gate.sv",
    "rtl/cde_coefficient_table.sv",
    "rtl/cde_core_registers.sv",
    "rtl/cde_corner_turn.sv",
    "rtl/cde_engine.sv",
    "rtl/cde_fft64.sv",
    "rtl/cde_frame_control.sv",
    "rtl/cde_j_multiplier.sv",
    "rtl/cde_marker_delay.sv",
    "rtl/cde_output_stage.sv",
    "rtl/cde_registers.sv",
    "rtl/cde_reset_sync.sv",
    "rtl/cde_response.sv",
    "rtl/cde_rotator.sv",
    "rtl/cde_sdf_butterfly.sv",
    "rtl/cde_sram_2048x39.sv",
    "rtl/cde_twiddle.sv",
    "rtl/cde_w8_multiplier.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "cfg_clk", "period_ns": 2.352, "target_ns": 2.352}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cde_engine_tb",
    "files": ["tb/cde_axi_master.sv", "tb/cde_scoreboard.sv", "tb/cde_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=overlap256",
      "+test=overlap2048",
      "+test=refusal_gaps",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=enable_drain",
      "+test=saturation",
      "+test=response",
      "+test=power_up",
      "+test=config_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cde_model.py",
  "macros": ["fakeram7_2048x39"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["sdc/frozen/cde_engine_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
