include = "signoff/sentosa_ec_l4.limits.toml"
design = "designs/sentosa_ec_l4.json"

# The four-lane product is signed off on the routed lane's views. An early run on the placed top passes
# -D lane_views=build/flow/ec_lane/base/views, the views it was placed with.
#
# Power and IR drop are judged at the speed grade, whose clock draws the most current. make signoff
# runs them again at the nominal clock with -D power_mode=func_a -D power_workload=test=workload
# -D lane_report=build/signoff/ec_lane_nominal/report.json.
[vars]
lane_views = "build/flow/ec_lane/base/views_final"
lane_report = "build/signoff/ec_lane/report.json"
top_results = "build/flow/sentosa_ec_l4/l4_final/results/ihp-sg13g2/sentosa_ec/base"
power_mode = "func_a112"
power_workload = "test=workload +period_ns=8.87784091"

[files]
synth = "$top_results/1_2_yosys.v"
def = "$top_results/6_final.def"
gds = "$top_results/6_final.gds"

# MODES
[[mode]]
name = "func_a"
sdc = ["constraints/sentosa_ec_func_a.sdc"]

# The 112.64 MHz speed grade: func_a with clk_a at 1000/112.64 ns
[[mode]]
name = "func_a112"
sdc = ["constraints/sentosa_ec_func_a112.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/sentosa_ec_func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sentosa_ec_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "ec_lane"
lef = "$lane_views/ec_lane.lef"
gds = "build/flow/ec_lane/base/results/ihp-sg13g2/ec_lane/base/6_final.gds"
lib = { slow = "$lane_views/ec_lane_slow.lib", typical = "$lane_views/ec_lane_typ.lib", fast = "$lane_views/ec_lane_fast.lib" }
report = "$lane_report"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func_a", "func_a112", "func_b"]
reason = "asynchronous inputs that assert at once and release through a two-flop reset synchronizer in each domain they reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode forces every synchronized reset inactive, so the resets reach no register that shifts"

# CLOCK MUX
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs/clk_sel*"]
reason = "CTRL.CLK_SEL into the select synchronizer of each mux side and into the core's mode change detector"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_mux/enable_a*", "u_clk_mux/enable_b*"]
reason = "each side's enable into the other side's feedback synchronizer and into STATUS in the APB domain"

# APB AND CORE
[[crossing]]
scheme = "synchroniser"
from = ["u_handshake_pclk/req$*", "u_handshake_core/ack$*"]
reason = "four-phase request into the core domain and its acknowledge back into the APB domain"

[[crossing]]
scheme = "qualified"
from = ["u_handshake_pclk/req_write*", "u_handshake_pclk/req_addr*", "u_handshake_pclk/req_wdata*"]
reason = "held from the request until the next start; the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_handshake_core/ack_rdata*", "u_handshake_core/ack_error*"]
reason = "held with the acknowledge until the request falls; the APB side takes them on the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_event_commit/toggle$*", "u_event_track_limit/toggle$*", "u_event_ident_error/toggle$*",
  "u_event_out_clip/toggle$*"]
reason = "core events (commit, tracker limit, identification error, output clip) as toggles, each level held 16 core cycles, into the sticky interrupt bits"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_core/stage[1]*"]
reason = "the core-in-reset level into STATUS.CORE_RESET and the bus timeout"

# SCAN
[[inserted]]
hold = { scan_en = 0, "*u_lane*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into 8 chains after global placement, which also rewires each lane's scan_in from its tie-off to the chain, so that pin is held at its tied value for the comparison; the lane reads it only with scan_en high"

# BENCHES
# OUT_CLIP around the core reset: events only once CORE_RESET has been clear for two pclk cycles
[[extra_bench]]
top = "sentosa_ec_out_clip_tb"
files = ["tests/out_clip/sentosa_ec_out_clip_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]

# POWER
# The grid is fed where the chip's TopMetal2 straps cross the top's TopMetal1 straps, as for
# sentosa_ec: one of each net every 151.2 um, VDD at 37.8 um from the die's south edge and VSS
# half a pitch above it. scripts/check_floorplan.py --print-sources wrote this list from the
# placed grid of this product's die, and holds it to the grid.
[power]
mode = "$power_mode"
workload = "$power_workload"
sources.VDD = [
  ["TopMetal1", 33.54, 37.8], ["TopMetal1", 33.54, 189], ["TopMetal1", 33.54, 340.2], ["TopMetal1", 33.54, 491.4],
  ["TopMetal1", 33.54, 642.6], ["TopMetal1", 33.54, 793.8], ["TopMetal1", 33.54, 945], ["TopMetal1", 33.54, 1096.2],
  ["TopMetal1", 33.54, 1247.4], ["TopMetal1", 33.54, 1398.6], ["TopMetal1", 33.54, 1549.8], ["TopMetal1", 33.54, 1701],
  ["TopMetal1", 33.54, 1852.2], ["TopMetal1", 33.54, 2003.4], ["TopMetal1", 33.54, 2154.6], ["TopMetal1", 109.14, 37.8],
  ["TopMetal1", 109.14, 189], ["TopMetal1", 109.14, 340.2], ["TopMetal1", 109.14, 491.4], ["TopMetal1", 109.14, 642.6],
  ["TopMetal1", 109.14, 793.8], ["TopMetal1", 109.14, 945], ["TopMetal1", 109.14, 1096.2], ["TopMetal1", 109.14, 1247.4],
  ["TopMetal1", 109.14, 1398.6], ["TopMetal1", 109.14, 1549.8], ["TopMetal1", 109.14, 1701], ["TopMetal1", 109.14, 1852.2],
  ["TopMetal1", 109.14, 2003.4], ["TopMetal1", 109.14, 2154.6], ["TopMetal1", 184.74, 37.8], ["TopMetal1", 184.74, 189],
  ["TopMetal1", 184.74, 340.2], ["TopMetal1", 184.74, 491.4], ["TopMetal1", 184.74, 642.6], ["TopMetal1", 184.74, 793.8],
  ["TopMetal1", 184.74, 945], ["TopMetal1", 184.74, 1096.2], ["TopMetal1", 184.74, 1247.4], ["TopMetal1", 184.74, 1398.6],
  ["TopMetal1", 184.74, 1549.8], ["TopMetal1", 184.74, 1701], ["TopMetal1", 184.74, 1852.2], ["TopMetal1", 184.74, 2003.4],
  ["TopMetal1", 184.74, 2154.6], ["TopMetal1", 260.34, 37.8], ["TopMetal1", 260.34, 189], ["TopMetal1", 260.34, 340.2],
  ["TopMetal1", 260.34, 491.4], ["TopMetal1", 260.34, 642.6], ["TopMetal1", 260.34, 793.8], ["TopMetal1", 260.34, 945],
  ["TopMetal1", 260.34, 1096.2], ["TopMetal1", 260.34, 1247.4], ["TopMetal1", 260.34, 1398.6], ["TopMetal1", 260.34, 1549.8],
  ["TopMetal1", 260.34, 1701], ["TopMetal1", 260.34, 1852.2], ["TopMetal1", 260.34, 2003.4], ["TopMetal1", 260.34, 2154.6],
  ["TopMetal1", 335.94, 37.8], ["TopMetal1", 335.94, 189], ["TopMetal1", 335.94, 340.2], ["TopMetal1", 335.94, 491.4],
  ["TopMetal1", 335.94, 642.6], ["TopMetal1", 335.94, 793.8], ["TopMetal1", 335.94, 945], ["TopMetal1", 335.94, 1096.2],
  ["TopMetal1", 335.94, 1247.4], ["TopMetal1", 335.94, 1398.6], ["TopMetal1", 335.94, 1549.8], ["TopMetal1", 335.94, 1701],
  ["TopMetal1", 335.94, 1852.2], ["TopMetal1", 335.94, 2003.4], ["TopMetal1", 335.94, 2154.6], ["TopMetal1", 411.54, 37.8],
  ["TopMetal1", 411.54, 189], ["TopMetal1", 411.54, 340.2], ["TopMetal1", 411.54, 491.4], ["TopMetal1", 411.54, 642.6],
  ["TopMetal1", 411.54, 793.8], ["TopMetal1", 411.54, 945], ["TopMetal1", 411.54, 1096.2], ["TopMetal1", 411.54, 1247.4],
  ["TopMetal1", 411.54, 1398.6], ["TopMetal1", 411.54, 1549.8], ["TopMetal1", 411.54, 1701], ["TopMetal1", 411.54, 1852.2],
  ["TopMetal1", 411.54, 2003.4], ["TopMetal1", 411.54, 2154.6], ["TopMetal1", 487.14, 37.8], ["TopMetal1", 487.14, 189],
  ["TopMetal1", 487.14, 340.2], ["TopMetal1", 487.14, 491.4], ["TopMetal1", 487.14, 642.6], ["TopMetal1", 487.14, 793.8],
  ["TopMetal1", 487.14, 945], ["TopMetal1", 487.14, 1096.2], ["TopMetal1", 487.14, 1247.4], ["TopMetal1", 487.14, 1398.6],
  ["TopMetal1", 487.14, 1549.8], ["TopMetal1", 487.14, 1701], ["TopMetal1", 487.14, 1852.2], ["TopMetal1", 487.14, 2003.4],
  ["TopMetal1", 487.14, 2154.6], ["TopMetal1", 562.74, 37.8], ["TopMetal1", 562.74, 189], ["TopMetal1", 562.74, 340.2],
  ["TopMetal1", 562.74, 491.4], ["TopMetal1", 562.74, 642.6], ["TopMetal1", 562.74, 793.8], ["TopMetal1", 562.74, 945],
  ["TopMetal1", 562.74, 1096.2], ["TopMetal1", 562.74, 1247.4], ["TopMetal1", 562.74, 1398.6], ["TopMetal1", 562.74, 1549.8],
  ["TopMetal1", 562.74, 1701], ["TopMetal1", 562.74, 1852.2], ["TopMetal1", 562.74, 2003.4], ["TopMetal1", 562.74, 2154.6],
  ["TopMetal1", 638.34, 37.8], ["TopMetal1", 638.34, 189], ["TopMetal1", 638.34, 340.2], ["TopMetal1", 638.34, 491.4],
  ["TopMetal1", 638.34, 642.6], ["TopMetal1", 638.34, 793.8], ["TopMetal1", 638.34, 945], ["TopMetal1", 638.34, 1096.2],
  ["TopMetal1", 638.34, 1247.4], ["TopMetal1", 638.34, 1398.6], ["TopMetal1", 638.34, 1549.8], ["TopMetal1", 638.34, 1701],
  ["TopMetal1", 638.34, 1852.2], ["TopMetal1", 638.34, 2003.4], ["TopMetal1", 638.34, 2154.6], ["TopMetal1", 713.94, 37.8],
  ["TopMetal1", 713.94, 189], ["TopMetal1", 713.94, 340.2], ["TopMetal1", 713.94, 491.4], ["TopMetal1", 713.94, 642.6],
  ["TopMetal1", 713.94, 793.8], ["TopMetal1", 713.94, 945], ["TopMetal1", 713.94, 1096.2], ["TopMetal1", 713.94, 1247.4],
  ["TopMetal1", 713.94, 1398.6], ["TopMetal1", 713.94, 1549.8], ["TopMetal1", 713.94, 1701], ["TopMetal1", 713.94, 1852.2],
  ["TopMetal1", 713.94, 2003.4], ["TopMetal1", 713.94, 2154.6], ["TopMetal1", 789.54, 37.8], ["TopMetal1", 789.54, 189],
  ["TopMetal1", 789.54, 340.2], ["TopMetal1", 789.54, 491.4], ["TopMetal1", 789.54, 642.6], ["TopMetal1", 789.54, 793.8],
  ["TopMetal1", 789.54, 945], ["TopMetal1", 789.54, 1096.2], ["TopMetal1", 789.54, 1247.4], ["TopMetal1", 789.54, 1398.6],
  ["TopMetal1", 789.54, 1549.8], ["TopMetal1", 789.54, 1701], ["TopMetal1", 789.54, 1852.2], ["TopMetal1", 789.54, 2003.4],
  ["TopMetal1", 789.54, 2154.6], ["TopMetal1", 865.14, 37.8], ["TopMetal1", 865.14, 189], ["TopMetal1", 865.14, 340.2],
  ["TopMetal1", 865.14, 491.4], ["TopMetal1", 865.14, 642.6], ["TopMetal1", 865.14, 793.8], ["TopMetal1", 865.14, 945],
  ["TopMetal1", 865.14, 1096.2], ["TopMetal1", 865.14, 1247.4], ["TopMetal1", 865.14, 1398.6], ["TopMetal1", 865.14, 1549.8],
  ["TopMetal1", 865.14, 1701], ["TopMetal1", 865.14, 1852.2], ["TopMetal1", 865.14, 2003.4], ["TopMetal1", 865.14, 2154.6],
  ["TopMetal1", 940.74, 37.8], ["TopMetal1", 940.74, 189], ["TopMetal1", 940.74, 340.2], ["TopMetal1", 940.74, 491.4],
  ["TopMetal1", 940.74, 642.6], ["TopMetal1", 940.74, 793.8], ["TopMetal1", 940.74, 945], ["TopMetal1", 940.74, 1096.2],
  ["TopMetal1", 940.74, 1247.4], ["TopMetal1", 940.74, 1398.6], ["TopMetal1", 940.74, 1549.8], ["TopMetal1", 940.74, 1701],
  ["TopMetal1", 940.74, 1852.2], ["TopMetal1", 940.74, 2003.4], ["TopMetal1", 940.74, 2154.6], ["TopMetal1", 1016.34, 37.8],
  ["TopMetal1", 1016.34, 189], ["TopMetal1", 1016.34, 340.2], ["TopMetal1", 1016.34, 491.4], ["TopMetal1", 1016.34, 642.6],
  ["TopMetal1", 1016.34, 793.8], ["TopMetal1", 1016.34, 945], ["TopMetal1", 1016.34, 1096.2], ["TopMetal1", 1016.34, 1247.4],
  ["TopMetal1", 1016.34, 1398.6], ["TopMetal1", 1016.34, 1549.8], ["TopMetal1", 1016.34, 1701], ["TopMetal1", 1016.34, 1852.2],
  ["TopMetal1", 1016.34, 2003.4], ["TopMetal1", 1016.34, 2154.6], ["TopMetal1", 1091.94, 37.8], ["TopMetal1", 1091.94, 189],
  ["TopMetal1", 1091.94, 340.2], ["TopMetal1", 1091.94, 491.4], ["TopMetal1", 1091.94, 642.6], ["TopMetal1", 1091.94, 793.8],
  ["TopMetal1", 1091.94, 945], ["TopMetal1", 1091.94, 1096.2], ["TopMetal1", 1091.94, 1247.4], ["TopMetal1", 1091.94, 1398.6],
  ["TopMetal1", 1091.94, 1549.8], ["TopMetal1", 1091.94, 1701], ["TopMetal1", 1091.94, 1852.2], ["TopMetal1", 1091.94, 2003.4],
  ["TopMetal1", 1091.94, 2154.6], ["TopMetal1", 1167.54, 37.8], ["TopMetal1", 1167.54, 189], ["TopMetal1", 1167.54, 340.2],
  ["TopMetal1", 1167.54, 491.4], ["TopMetal1", 1167.54, 642.6], ["TopMetal1", 1167.54, 793.8], ["TopMetal1", 1167.54, 945],
  ["TopMetal1", 1167.54, 1096.2], ["TopMetal1", 1167.54, 1247.4], ["TopMetal1", 1167.54, 1398.6], ["TopMetal1", 1167.54, 1549.8],
  ["TopMetal1", 1167.54, 1701], ["TopMetal1", 1167.54, 1852.2], ["TopMetal1", 1167.54, 2003.4], ["TopMetal1", 1167.54, 2154.6],
  ["TopMetal1", 1243.14, 37.8], ["TopMetal1", 1243.14, 189], ["TopMetal1", 1243.14, 340.2], ["TopMetal1", 1243.14, 491.4],
  ["TopMetal1", 1243.14, 642.6], ["TopMetal1", 1243.14, 793.8], ["TopMetal1", 1243.14, 945], ["TopMetal1", 1243.14, 1096.2],
  ["TopMetal1", 1243.14, 1247.4], ["TopMetal1", 1243.14, 1398.6], ["TopMetal1", 1243.14, 1549.8], ["TopMetal1", 1243.14, 1701],
  ["TopMetal1", 1243.14, 1852.2], ["TopMetal1", 1243.14, 2003.4], ["TopMetal1", 1243.14, 2154.6], ["TopMetal1", 1318.74, 37.8],
  ["TopMetal1", 1318.74, 189], ["TopMetal1", 1318.74, 340.2], ["TopMetal1", 1318.74, 491.4], ["TopMetal1", 1318.74, 642.6],
  ["TopMetal1", 1318.74, 793.8], ["TopMetal1", 1318.74, 945], ["TopMetal1", 1318.74, 1096.2], ["TopMetal1", 1318.74, 1247.4],
  ["TopMetal1", 1318.74, 1398.6], ["TopMetal1", 1318.74, 1549.8], ["TopMetal1", 1318.74, 1701], ["TopMetal1", 1318.74, 1852.2],
  ["TopMetal1", 1318.74, 2003.4], ["TopMetal1", 1318.74, 2154.6], ["TopMetal1", 1394.34, 37.8], ["TopMetal1", 1394.34, 189],
  ["TopMetal1", 1394.34, 340.2], ["TopMetal1", 1394.34, 491.4], ["TopMetal1", 1394.34, 642.6], ["TopMetal1", 1394.34, 793.8],
  ["TopMetal1", 1394.34, 945], ["TopMetal1", 1394.34, 1096.2], ["TopMetal1", 1394.34, 1247.4], ["TopMetal1", 1394.34, 1398.6],
  ["TopMetal1", 1394.34, 1549.8], ["TopMetal1", 1394.34, 1701], ["TopMetal1", 1394.34, 1852.2], ["TopMetal1", 1394.34, 2003.4],
  ["TopMetal1", 1394.34, 2154.6], ["TopMetal1", 1469.94, 37.8], ["TopMetal1", 1469.94, 189], ["TopMetal1", 1469.94, 340.2],
  ["TopMetal1", 1469.94, 491.4], ["TopMetal1", 1469.94, 642.6], ["TopMetal1", 1469.94, 793.8], ["TopMetal1", 1469.94, 945],
  ["TopMetal1", 1469.94, 1096.2], ["TopMetal1", 1469.94, 1247.4], ["TopMetal1", 1469.94, 1398.6], ["TopMetal1", 1469.94, 1549.8],
  ["TopMetal1", 1469.94, 1701], ["TopMetal1", 1469.94, 1852.2], ["TopMetal1", 1469.94, 2003.4], ["TopMetal1", 1469.94, 2154.6],
]
sources.VSS = [
  ["TopMetal1", 71.34, 113.4], ["TopMetal1", 71.34, 264.6], ["TopMetal1", 71.34, 415.8], ["TopMetal1", 71.34, 567],
  ["TopMetal1", 71.34, 718.2], ["TopMetal1", 71.34, 869.4], ["TopMetal1", 71.34, 1020.6], ["TopMetal1", 71.34, 1171.8],
  ["TopMetal1", 71.34, 1323], ["TopMetal1", 71.34, 1474.2], ["TopMetal1", 71.34, 1625.4], ["TopMetal1", 71.34, 1776.6],
  ["TopMetal1", 71.34, 1927.8], ["TopMetal1", 71.34, 2079], ["TopMetal1", 71.34, 2230.2], ["TopMetal1", 146.94, 113.4],
  ["TopMetal1", 146.94, 264.6], ["TopMetal1", 146.94, 415.8], ["TopMetal1", 146.94, 567], ["TopMetal1", 146.94, 718.2],
  ["TopMetal1", 146.94, 869.4], ["TopMetal1", 146.94, 1020.6], ["TopMetal1", 146.94, 1171.8], ["TopMetal1", 146.94, 1323],
  ["TopMetal1", 146.94, 1474.2], ["TopMetal1", 146.94, 1625.4], ["TopMetal1", 146.94, 1776.6], ["TopMetal1", 146.94, 1927.8],
  ["TopMetal1", 146.94, 2079], ["TopMetal1", 146.94, 2230.2], ["TopMetal1", 222.54, 113.4], ["TopMetal1", 222.54, 264.6],
  ["TopMetal1", 222.54, 415.8], ["TopMetal1", 222.54, 567], ["TopMetal1", 222.54, 718.2], ["TopMetal1", 222.54, 869.4],
  ["TopMetal1", 222.54, 1020.6], ["TopMetal1", 222.54, 1171.8], ["TopMetal1", 222.54, 1323], ["TopMetal1", 222.54, 1474.2],
  ["TopMetal1", 222.54, 1625.4], ["TopMetal1", 222.54, 1776.6], ["TopMetal1", 222.54, 1927.8], ["TopMetal1", 222.54, 2079],
  ["TopMetal1", 222.54, 2230.2], ["TopMetal1", 298.14, 113.4], ["TopMetal1", 298.14, 264.6], ["TopMetal1", 298.14, 415.8],
  ["TopMetal1", 298.14, 567], ["TopMetal1", 298.14, 718.2], ["TopMetal1", 298.14, 869.4], ["TopMetal1", 298.14, 1020.6],
  ["TopMetal1", 298.14, 1171.8], ["TopMetal1", 298.14, 1323], ["TopMetal1", 298.14, 1474.2], ["TopMetal1", 298.14, 1625.4],
  ["TopMetal1", 298.14, 1776.6], ["TopMetal1", 298.14, 1927.8], ["TopMetal1", 298.14, 2079], ["TopMetal1", 298.14, 2230.2],
  ["TopMetal1", 373.74, 113.4], ["TopMetal1", 373.74, 264.6], ["TopMetal1", 373.74, 415.8], ["TopMetal1", 373.74, 567],
  ["TopMetal1", 373.74, 718.2], ["TopMetal1", 373.74, 869.4], ["TopMetal1", 373.74, 1020.6], ["TopMetal1", 373.74, 1171.8],
  ["TopMetal1", 373.74, 1323], ["TopMetal1", 373.74, 1474.2], ["TopMetal1", 373.74, 1625.4], ["TopMetal1", 373.74, 1776.6],
  ["TopMetal1", 373.74, 1927.8], ["TopMetal1", 373.74, 2079], ["TopMetal1", 373.74, 2230.2], ["TopMetal1", 449.34, 113.4],
  ["TopMetal1", 449.34, 264.6], ["TopMetal1", 449.34, 415.8], ["TopMetal1", 449.34, 567], ["TopMetal1", 449.34, 718.2],
  ["TopMetal1", 449.34, 869.4], ["TopMetal1", 449.34, 1020.6], ["TopMetal1", 449.34, 1171.8], ["TopMetal1", 449.34, 1323],
  ["TopMetal1", 449.34, 1474.2], ["TopMetal1", 449.34, 1625.4], ["TopMetal1", 449.34, 1776.6], ["TopMetal1", 449.34, 1927.8],
  ["TopMetal1", 449.34, 2079], ["TopMetal1", 449.34, 2230.2], ["TopMetal1", 524.94, 113.4], ["TopMetal1", 524.94, 264.6],
  ["TopMetal1", 524.94, 415.8], ["TopMetal1", 524.94, 567], ["TopMetal1", 524.94, 718.2], ["TopMetal1", 524.94, 869.4],
  ["TopMetal1", 524.94, 1020.6], ["TopMetal1", 524.94, 1171.8], ["TopMetal1", 524.94, 1323], ["TopMetal1", 524.94, 1474.2],
  ["TopMetal1", 524.94, 1625.4], ["TopMetal1", 524.94, 1776.6], ["TopMetal1", 524.94, 1927.8], ["TopMetal1", 524.94, 2079],
  ["TopMetal1", 524.94, 2230.2], ["TopMetal1", 600.54, 113.4], ["TopMetal1", 600.54, 264.6], ["TopMetal1", 600.54, 415.8],
  ["TopMetal1", 600.54, 567], ["TopMetal1", 600.54, 718.2], ["TopMetal1", 600.54, 869.4], ["TopMetal1", 600.54, 1020.6],
  ["TopMetal1", 600.54, 1171.8], ["TopMetal1", 600.54, 1323], ["TopMetal1", 600.54, 1474.2], ["TopMetal1", 600.54, 1625.4],
  ["TopMetal1", 600.54, 1776.6], ["TopMetal1", 600.54, 1927.8], ["TopMetal1", 600.54, 2079], ["TopMetal1", 600.54, 2230.2],
  ["TopMetal1", 676.14, 113.4], ["TopMetal1", 676.14, 264.6], ["TopMetal1", 676.14, 415.8], ["TopMetal1", 676.14, 567],
  ["TopMetal1", 676.14, 718.2], ["TopMetal1", 676.14, 869.4], ["TopMetal1", 676.14, 1020.6], ["TopMetal1", 676.14, 1171.8],
  ["TopMetal1", 676.14, 1323], ["TopMetal1", 676.14, 1474.2], ["TopMetal1", 676.14, 1625.4], ["TopMetal1", 676.14, 1776.6],
  ["TopMetal1", 676.14, 1927.8], ["TopMetal1", 676.14, 2079], ["TopMetal1", 676.14, 2230.2], ["TopMetal1", 751.74, 113.4],
  ["TopMetal1", 751.74, 264.6], ["TopMetal1", 751.74, 415.8], ["TopMetal1", 751.74, 567], ["TopMetal1", 751.74, 718.2],
  ["TopMetal1", 751.74, 869.4], ["TopMetal1", 751.74, 1020.6], ["TopMetal1", 751.74, 1171.8], ["TopMetal1", 751.74, 1323],
  ["TopMetal1", 751.74, 1474.2], ["TopMetal1", 751.74, 1625.4], ["TopMetal1", 751.74, 1776.6], ["TopMetal1", 751.74, 1927.8],
  ["TopMetal1", 751.74, 2079], ["TopMetal1", 751.74, 2230.2], ["TopMetal1", 827.34, 113.4], ["TopMetal1", 827.34, 264.6],
  ["TopMetal1", 827.34, 415.8], ["TopMetal1", 827.34, 567], ["TopMetal1", 827.34, 718.2], ["TopMetal1", 827.34, 869.4],
  ["TopMetal1", 827.34, 1020.6], ["TopMetal1", 827.34, 1171.8], ["TopMetal1", 827.34, 1323], ["TopMetal1", 827.34, 1474.2],
  ["TopMetal1", 827.34, 1625.4], ["TopMetal1", 827.34, 1776.6], ["TopMetal1", 827.34, 1927.8], ["TopMetal1", 827.34, 2079],
  ["TopMetal1", 827.34, 2230.2], ["TopMetal1", 902.94, 113.4], ["TopMetal1", 902.94, 264.6], ["TopMetal1", 902.94, 415.8],
  ["TopMetal1", 902.94, 567], ["TopMetal1", 902.94, 718.2], ["TopMetal1", 902.94, 869.4], ["TopMetal1", 902.94, 1020.6],
  ["TopMetal1", 902.94, 1171.8], ["TopMetal1", 902.94, 1323], ["TopMetal1", 902.94, 1474.2], ["TopMetal1", 902.94, 1625.4],
  ["TopMetal1", 902.94, 1776.6], ["TopMetal1", 902.94, 1927.8], ["TopMetal1", 902.94, 2079], ["TopMetal1", 902.94, 2230.2],
  ["TopMetal1", 978.54, 113.4], ["TopMetal1", 978.54, 264.6], ["TopMetal1", 978.54, 415.8], ["TopMetal1", 978.54, 567],
  ["TopMetal1", 978.54, 718.2], ["TopMetal1", 978.54, 869.4], ["TopMetal1", 978.54, 1020.6], ["TopMetal1", 978.54, 1171.8],
  ["TopMetal1", 978.54, 1323], ["TopMetal1", 978.54, 1474.2], ["TopMetal1", 978.54, 1625.4], ["TopMetal1", 978.54, 1776.6],
  ["TopMetal1", 978.54, 1927.8], ["TopMetal1", 978.54, 2079], ["TopMetal1", 978.54, 2230.2], ["TopMetal1", 1054.14, 113.4],
  ["TopMetal1", 1054.14, 264.6], ["TopMetal1", 1054.14, 415.8], ["TopMetal1", 1054.14, 567], ["TopMetal1", 1054.14, 718.2],
  ["TopMetal1", 1054.14, 869.4], ["TopMetal1", 1054.14, 1020.6], ["TopMetal1", 1054.14, 1171.8], ["TopMetal1", 1054.14, 1323],
  ["TopMetal1", 1054.14, 1474.2], ["TopMetal1", 1054.14, 1625.4], ["TopMetal1", 1054.14, 1776.6], ["TopMetal1", 1054.14, 1927.8],
  ["TopMetal1", 1054.14, 2079], ["TopMetal1", 1054.14, 2230.2], ["TopMetal1", 1129.74, 113.4], ["TopMetal1", 1129.74, 264.6],
  ["TopMetal1", 1129.74, 415.8], ["TopMetal1", 1129.74, 567], ["TopMetal1", 1129.74, 718.2], ["TopMetal1", 1129.74, 869.4],
  ["TopMetal1", 1129.74, 1020.6], ["TopMetal1", 1129.74, 1171.8], ["TopMetal1", 1129.74, 1323], ["TopMetal1", 1129.74, 1474.2],
  ["TopMetal1", 1129.74, 1625.4], ["TopMetal1", 1129.74, 1776.6], ["TopMetal1", 1129.74, 1927.8], ["TopMetal1", 1129.74, 2079],
  ["TopMetal1", 1129.74, 2230.2], ["TopMetal1", 1205.34, 113.4], ["TopMetal1", 1205.34, 264.6], ["TopMetal1", 1205.34, 415.8],
  ["TopMetal1", 1205.34, 567], ["TopMetal1", 1205.34, 718.2], ["TopMetal1", 1205.34, 869.4], ["TopMetal1", 1205.34, 1020.6],
  ["TopMetal1", 1205.34, 1171.8], ["TopMetal1", 1205.34, 1323], ["TopMetal1", 1205.34, 1474.2], ["TopMetal1", 1205.34, 1625.4],
  ["TopMetal1", 1205.34, 1776.6], ["TopMetal1", 1205.34, 1927.8], ["TopMetal1", 1205.34, 2079], ["TopMetal1", 1205.34, 2230.2],
  ["TopMetal1", 1280.94, 113.4], ["TopMetal1", 1280.94, 264.6], ["TopMetal1", 1280.94, 415.8], ["TopMetal1", 1280.94, 567],
  ["TopMetal1", 1280.94, 718.2], ["TopMetal1", 1280.94, 869.4], ["TopMetal1", 1280.94, 1020.6], ["TopMetal1", 1280.94, 1171.8],
  ["TopMetal1", 1280.94, 1323], ["TopMetal1", 1280.94, 1474.2], ["TopMetal1", 1280.94, 1625.4], ["TopMetal1", 1280.94, 1776.6],
  ["TopMetal1", 1280.94, 1927.8], ["TopMetal1", 1280.94, 2079], ["TopMetal1", 1280.94, 2230.2], ["TopMetal1", 1356.54, 113.4],
  ["TopMetal1", 1356.54, 264.6], ["TopMetal1", 1356.54, 415.8], ["TopMetal1", 1356.54, 567], ["TopMetal1", 1356.54, 718.2],
  ["TopMetal1", 1356.54, 869.4], ["TopMetal1", 1356.54, 1020.6], ["TopMetal1", 1356.54, 1171.8], ["TopMetal1", 1356.54, 1323],
  ["TopMetal1", 1356.54, 1474.2], ["TopMetal1", 1356.54, 1625.4], ["TopMetal1", 1356.54, 1776.6], ["TopMetal1", 1356.54, 1927.8],
  ["TopMetal1", 1356.54, 2079], ["TopMetal1", 1356.54, 2230.2], ["TopMetal1", 1432.14, 113.4], ["TopMetal1", 1432.14, 264.6],
  ["TopMetal1", 1432.14, 415.8], ["TopMetal1", 1432.14, 567], ["TopMetal1", 1432.14, 718.2], ["TopMetal1", 1432.14, 869.4],
  ["TopMetal1", 1432.14, 1020.6], ["TopMetal1", 1432.14, 1171.8], ["TopMetal1", 1432.14, 1323], ["TopMetal1", 1432.14, 1474.2],
  ["TopMetal1", 1432.14, 1625.4], ["TopMetal1", 1432.14, 1776.6], ["TopMetal1", 1432.14, 1927.8], ["TopMetal1", 1432.14, 2079],
  ["TopMetal1", 1432.14, 2230.2],
]
