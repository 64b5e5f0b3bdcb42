{
  "top": "sentosa_ec",
  "files": ["rtl/ec_pkg.sv", "rtl/ec_ident_pkg.sv", "rtl/ec_lane_pkg.sv", "rtl/products/sentosa_ec_pkg.sv", "rtl/ec_apb.sv", "rtl/ec_apb_regs.sv", "rtl/ec_bank_mux.sv", "rtl/ec_capture.sv", "rtl/ec_clk_mux.sv", "rtl/ec_clk_test_mux.sv", "rtl/ec_clock_gate.sv", "rtl/ec_core_regs.sv", "rtl/ec_cubic_basis.sv", "rtl/ec_cubic_kernel.sv", "rtl/ec_delay_line.sv", "rtl/ec_farrow.sv", "rtl/ec_handshake_core.sv", "rtl/ec_handshake_pclk.sv", "rtl/ec_ident.sv", "rtl/ec_ident_port.sv", "rtl/ec_ident_round_shift.sv", "rtl/ec_ident_stream.sv", "rtl/ec_ident_window.sv", "rtl/ec_lane.sv", "rtl/ec_lane_scale.sv", "rtl/ec_live.sv", "rtl/ec_live_control.sv", "rtl/ec_lms.sv", "rtl/ec_peak_search.sv", "rtl/ec_reset_sync.sv", "rtl/ec_sequencer.sv", "rtl/ec_solver.sv", "rtl/ec_sram_1p_1024x32.sv", "rtl/ec_sram_1p_256x64.sv", "rtl/ec_sram_2p_256x32.sv", "rtl/ec_subtract.sv", "rtl/ec_sync.sv", "rtl/ec_sync_toggle.sv", "rtl/ec_taps.sv", "rtl/ec_tracker.sv", "rtl/ec_window.sv", "rtl/sentosa_ec.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_a", "period_ns": 9.765625, "target_ns": 9.765625},
    {"port": "clk_b", "period_ns": 13.0208333, "target_ns": 13.0208333},
    {"port": "pclk", "period_ns": 40.0, "target_ns": 40.0},
    {"port": "scan_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sentosa_ec_tb",
    "files": ["tb/ec_tb_pkg.sv", "tb/ec_tb_apb_master.sv", "tb/ec_tb_clock.sv", "tb/ec_tb_converter.sv", "tb/ec_tb_edge_checker.sv", "tb/ec_tb_output_monitor.sv", "tb/ec_tb_watchdog.sv", "tb/ec_tb_out_clip.sv", "tb/sentosa_ec_tb.sv"],
    "inc": [],
    "data": ["tests/cases/sentosa_ec"],
    "timescale": "1ns/1fs",
    "plusargs": ["+test=live", "+test=ident", "+test=track", "+test=lag_edges", "+test=workload", "+test=switch", "+test=stop", "+test=apb_errors", "+test=latency", "+test=resets", "+test=out_clip", "+test=meet"]
  },
  "spec": "doc/specification.rst",
  "model": "model/sentosa_ec.py",
  "macros": ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "ec_lane"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sentosa_ec/config.mk",
    "sdc": ["constraints/sentosa_ec_func_a.sdc"]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
