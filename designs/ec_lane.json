{
  "top": "ec_lane",
  "files": ["rtl/ec_pkg.sv", "rtl/ec_lane_pkg.sv", "rtl/ec_clock_gate.sv", "rtl/ec_lane.sv", "rtl/ec_lane_scale.sv", "rtl/ec_sram_1p_256x64.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 9.765625, "target_ns": 9.765625}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "ec_lane_tb",
    "files": ["tests/lane/ec_lane_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=mac", "+test=delay", "+test=bank", "+test=traffic", "+test=reset"]
  },
  "spec": "doc/specification.rst",
  "model": "model/sentosa_ec.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ec_lane/config.mk",
    "sdc": ["constraints/ec_lane_func.sdc"]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
