{
  "top": "sentosa_ec",
  "files": ["build/rev2/src/rtl/ec_pkg.sv", "build/rev2/src/rtl/ec_ident_pkg.sv", "build/rev2/src/rtl/ec_lane_pkg.sv", "build/rev2/src/rtl/ec_apb.sv", "build/rev2/src/rtl/ec_apb_regs.sv", "build/rev2/src/rtl/ec_bank_mux.sv", "build/rev2/src/rtl/ec_capture.sv", "build/rev2/src/rtl/ec_clk_mux.sv", "build/rev2/src/rtl/ec_clk_test_mux.sv", "build/rev2/src/rtl/ec_clock_gate.sv", "build/rev2/src/rtl/ec_core_regs.sv", "build/rev2/src/rtl/ec_cubic_basis.sv", "build/rev2/src/rtl/ec_cubic_kernel.sv", "build/rev2/src/rtl/ec_delay_line.sv", "build/rev2/src/rtl/ec_farrow.sv", "build/rev2/src/rtl/ec_handshake_core.sv", "build/rev2/src/rtl/ec_handshake_pclk.sv", "build/rev2/src/rtl/ec_ident.sv", "build/rev2/src/rtl/ec_ident_port.sv", "build/rev2/src/rtl/ec_ident_round_shift.sv", "build/rev2/src/rtl/ec_ident_stream.sv", "build/rev2/src/rtl/ec_ident_window.sv", "build/rev2/src/rtl/ec_lane.sv", "build/rev2/src/rtl/ec_lane_scale.sv", "build/rev2/src/rtl/ec_live.sv", "build/rev2/src/rtl/ec_live_control.sv", "build/rev2/src/rtl/ec_lms.sv", "build/rev2/src/rtl/ec_peak_search.sv", "build/rev2/src/rtl/ec_reset_sync.sv", "build/rev2/src/rtl/ec_sequencer.sv", "build/rev2/src/rtl/ec_solver.sv", "build/rev2/src/rtl/ec_sram_1p_1024x32.sv", "build/rev2/src/rtl/ec_sram_1p_256x64.sv", "build/rev2/src/rtl/ec_sram_2p_256x32.sv", "build/rev2/src/rtl/ec_subtract.sv", "build/rev2/src/rtl/ec_sync.sv", "build/rev2/src/rtl/ec_sync_toggle.sv", "build/rev2/src/rtl/ec_taps.sv", "build/rev2/src/rtl/ec_tracker.sv", "build/rev2/src/rtl/ec_window.sv", "build/rev2/src/rtl/sentosa_ec.sv"],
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
    "files": ["build/rev2/src/tb/ec_tb_pkg.sv", "build/rev2/src/tb/ec_tb_apb_master.sv", "build/rev2/src/tb/ec_tb_clock.sv", "build/rev2/src/tb/ec_tb_converter.sv", "build/rev2/src/tb/ec_tb_edge_checker.sv", "build/rev2/src/tb/ec_tb_output_monitor.sv", "build/rev2/src/tb/ec_tb_watchdog.sv", "build/rev2/src/tb/ec_tb_out_clip.sv", "build/rev2/src/tb/sentosa_ec_tb.sv"],
    "inc": [],
    "data": ["build/rev2/src/tests/cases"],
    "timescale": "1ns/1fs",
    "plusargs": ["+test=live", "+test=ident", "+test=track", "+test=lag_edges", "+test=workload", "+test=switch", "+test=stop", "+test=apb_errors", "+test=latency", "+test=resets", "+test=out_clip"]
  },
  "spec": "doc/specification.rst",
  "model": "build/rev2/src/model/sentosa_ec.py",
  "macros": ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "ec_lane"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sentosa_ec/config.mk",
    "sdc": ["build/rev2/src/constraints/sentosa_ec_func_a.sdc"]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
