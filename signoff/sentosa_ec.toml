include = "signoff/sentosa_ec.limits.toml"
design = "design.json"

# The top is signed off on the routed lane's views. An early run on the placed top passes
# -D lane_views=build/flow/ec_lane/base/views, the views it was placed with.
[vars]
lane_views = "build/flow/ec_lane/base/views_final"

[files]
synth = "build/flow/sentosa_ec/l3_final/results/ihp-sg13g2/sentosa_ec/base/1_2_yosys.v"
def = "build/flow/sentosa_ec/l3_final/results/ihp-sg13g2/sentosa_ec/base/6_final.def"
gds = "build/flow/sentosa_ec/l3_final/results/ihp-sg13g2/sentosa_ec/base/6_final.gds"

# MODES
[[mode]]
name = "func_a"
sdc = ["constraints/sentosa_ec_func_a.sdc"]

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
report = "build/signoff/ec_lane/report.json"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func_a", "func_b"]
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
from = ["u_event_commit/toggle$*", "u_event_track_limit/toggle$*", "u_event_ident_error/toggle$*"]
reason = "core events as toggles, each level held 16 core cycles, into the sticky interrupt bits"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_core/stage[1]*"]
reason = "the core-in-reset level into STATUS.CORE_RESET and the bus timeout"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into 8 chains after global placement"

# POWER
# The grid is fed where the chip's TopMetal2 straps cross the top's TopMetal1 straps. The chip's
# straps run east to west, one of each net every 151.2 um, VDD at 37.8 um from the south edge of
# the die and VSS half a pitch above it. scripts/check_floorplan.py holds this list to the placed
# grid and prints it anew when the floorplan moves.
[power]
mode = "func_a"
sources.VDD = [
  ["TopMetal1", 84.18, 37.8], ["TopMetal1", 84.18, 189], ["TopMetal1", 84.18, 340.2], ["TopMetal1", 84.18, 491.4],
  ["TopMetal1", 84.18, 642.6], ["TopMetal1", 84.18, 793.8], ["TopMetal1", 84.18, 945], ["TopMetal1", 84.18, 1096.2],
  ["TopMetal1", 84.18, 1247.4], ["TopMetal1", 84.18, 1398.6], ["TopMetal1", 84.18, 1549.8], ["TopMetal1", 84.18, 1701],
  ["TopMetal1", 84.18, 1852.2], ["TopMetal1", 84.18, 2003.4], ["TopMetal1", 84.18, 2154.6], ["TopMetal1", 159.78, 37.8],
  ["TopMetal1", 159.78, 189], ["TopMetal1", 159.78, 340.2], ["TopMetal1", 159.78, 491.4], ["TopMetal1", 159.78, 642.6],
  ["TopMetal1", 159.78, 793.8], ["TopMetal1", 159.78, 945], ["TopMetal1", 159.78, 1096.2], ["TopMetal1", 159.78, 1247.4],
  ["TopMetal1", 159.78, 1398.6], ["TopMetal1", 159.78, 1549.8], ["TopMetal1", 159.78, 1701], ["TopMetal1", 159.78, 1852.2],
  ["TopMetal1", 159.78, 2003.4], ["TopMetal1", 159.78, 2154.6], ["TopMetal1", 235.38, 37.8], ["TopMetal1", 235.38, 189],
  ["TopMetal1", 235.38, 340.2], ["TopMetal1", 235.38, 491.4], ["TopMetal1", 235.38, 642.6], ["TopMetal1", 235.38, 793.8],
  ["TopMetal1", 235.38, 945], ["TopMetal1", 235.38, 1096.2], ["TopMetal1", 235.38, 1247.4], ["TopMetal1", 235.38, 1398.6],
  ["TopMetal1", 235.38, 1549.8], ["TopMetal1", 235.38, 1701], ["TopMetal1", 235.38, 1852.2], ["TopMetal1", 235.38, 2003.4],
  ["TopMetal1", 235.38, 2154.6], ["TopMetal1", 310.98, 37.8], ["TopMetal1", 310.98, 189], ["TopMetal1", 310.98, 340.2],
  ["TopMetal1", 310.98, 491.4], ["TopMetal1", 310.98, 642.6], ["TopMetal1", 310.98, 793.8], ["TopMetal1", 310.98, 945],
  ["TopMetal1", 310.98, 1096.2], ["TopMetal1", 310.98, 1247.4], ["TopMetal1", 310.98, 1398.6], ["TopMetal1", 310.98, 1549.8],
  ["TopMetal1", 310.98, 1701], ["TopMetal1", 310.98, 1852.2], ["TopMetal1", 310.98, 2003.4], ["TopMetal1", 310.98, 2154.6],
  ["TopMetal1", 386.58, 37.8], ["TopMetal1", 386.58, 189], ["TopMetal1", 386.58, 340.2], ["TopMetal1", 386.58, 491.4],
  ["TopMetal1", 386.58, 642.6], ["TopMetal1", 386.58, 793.8], ["TopMetal1", 386.58, 945], ["TopMetal1", 386.58, 1096.2],
  ["TopMetal1", 386.58, 1247.4], ["TopMetal1", 386.58, 1398.6], ["TopMetal1", 386.58, 1549.8], ["TopMetal1", 386.58, 1701],
  ["TopMetal1", 386.58, 1852.2], ["TopMetal1", 386.58, 2003.4], ["TopMetal1", 386.58, 2154.6], ["TopMetal1", 462.18, 37.8],
  ["TopMetal1", 462.18, 189], ["TopMetal1", 462.18, 340.2], ["TopMetal1", 462.18, 491.4], ["TopMetal1", 462.18, 642.6],
  ["TopMetal1", 462.18, 793.8], ["TopMetal1", 462.18, 945], ["TopMetal1", 462.18, 1096.2], ["TopMetal1", 462.18, 1247.4],
  ["TopMetal1", 462.18, 1398.6], ["TopMetal1", 462.18, 1549.8], ["TopMetal1", 462.18, 1701], ["TopMetal1", 462.18, 1852.2],
  ["TopMetal1", 462.18, 2003.4], ["TopMetal1", 462.18, 2154.6], ["TopMetal1", 537.78, 37.8], ["TopMetal1", 537.78, 189],
  ["TopMetal1", 537.78, 340.2], ["TopMetal1", 537.78, 491.4], ["TopMetal1", 537.78, 642.6], ["TopMetal1", 537.78, 793.8],
  ["TopMetal1", 537.78, 945], ["TopMetal1", 537.78, 1096.2], ["TopMetal1", 537.78, 1247.4], ["TopMetal1", 537.78, 1398.6],
  ["TopMetal1", 537.78, 1549.8], ["TopMetal1", 537.78, 1701], ["TopMetal1", 537.78, 1852.2], ["TopMetal1", 537.78, 2003.4],
  ["TopMetal1", 537.78, 2154.6], ["TopMetal1", 613.38, 37.8], ["TopMetal1", 613.38, 189], ["TopMetal1", 613.38, 340.2],
  ["TopMetal1", 613.38, 491.4], ["TopMetal1", 613.38, 642.6], ["TopMetal1", 613.38, 793.8], ["TopMetal1", 613.38, 945],
  ["TopMetal1", 613.38, 1096.2], ["TopMetal1", 613.38, 1247.4], ["TopMetal1", 613.38, 1398.6], ["TopMetal1", 613.38, 1549.8],
  ["TopMetal1", 613.38, 1701], ["TopMetal1", 613.38, 1852.2], ["TopMetal1", 613.38, 2003.4], ["TopMetal1", 613.38, 2154.6],
  ["TopMetal1", 688.98, 37.8], ["TopMetal1", 688.98, 189], ["TopMetal1", 688.98, 340.2], ["TopMetal1", 688.98, 491.4],
  ["TopMetal1", 688.98, 642.6], ["TopMetal1", 688.98, 793.8], ["TopMetal1", 688.98, 945], ["TopMetal1", 688.98, 1096.2],
  ["TopMetal1", 688.98, 1247.4], ["TopMetal1", 688.98, 1398.6], ["TopMetal1", 688.98, 1549.8], ["TopMetal1", 688.98, 1701],
  ["TopMetal1", 688.98, 1852.2], ["TopMetal1", 688.98, 2003.4], ["TopMetal1", 688.98, 2154.6], ["TopMetal1", 764.58, 37.8],
  ["TopMetal1", 764.58, 189], ["TopMetal1", 764.58, 340.2], ["TopMetal1", 764.58, 491.4], ["TopMetal1", 764.58, 642.6],
  ["TopMetal1", 764.58, 793.8], ["TopMetal1", 764.58, 945], ["TopMetal1", 764.58, 1096.2], ["TopMetal1", 764.58, 1247.4],
  ["TopMetal1", 764.58, 1398.6], ["TopMetal1", 764.58, 1549.8], ["TopMetal1", 764.58, 1701], ["TopMetal1", 764.58, 1852.2],
  ["TopMetal1", 764.58, 2003.4], ["TopMetal1", 764.58, 2154.6], ["TopMetal1", 840.18, 37.8], ["TopMetal1", 840.18, 189],
  ["TopMetal1", 840.18, 340.2], ["TopMetal1", 840.18, 491.4], ["TopMetal1", 840.18, 642.6], ["TopMetal1", 840.18, 793.8],
  ["TopMetal1", 840.18, 945], ["TopMetal1", 840.18, 1096.2], ["TopMetal1", 840.18, 1247.4], ["TopMetal1", 840.18, 1398.6],
  ["TopMetal1", 840.18, 1549.8], ["TopMetal1", 840.18, 1701], ["TopMetal1", 840.18, 1852.2], ["TopMetal1", 840.18, 2003.4],
  ["TopMetal1", 840.18, 2154.6], ["TopMetal1", 915.78, 37.8], ["TopMetal1", 915.78, 189], ["TopMetal1", 915.78, 340.2],
  ["TopMetal1", 915.78, 491.4], ["TopMetal1", 915.78, 642.6], ["TopMetal1", 915.78, 793.8], ["TopMetal1", 915.78, 945],
  ["TopMetal1", 915.78, 1096.2], ["TopMetal1", 915.78, 1247.4], ["TopMetal1", 915.78, 1398.6], ["TopMetal1", 915.78, 1549.8],
  ["TopMetal1", 915.78, 1701], ["TopMetal1", 915.78, 1852.2], ["TopMetal1", 915.78, 2003.4], ["TopMetal1", 915.78, 2154.6],
  ["TopMetal1", 991.38, 37.8], ["TopMetal1", 991.38, 189], ["TopMetal1", 991.38, 340.2], ["TopMetal1", 991.38, 491.4],
  ["TopMetal1", 991.38, 642.6], ["TopMetal1", 991.38, 793.8], ["TopMetal1", 991.38, 945], ["TopMetal1", 991.38, 1096.2],
  ["TopMetal1", 991.38, 1247.4], ["TopMetal1", 991.38, 1398.6], ["TopMetal1", 991.38, 1549.8], ["TopMetal1", 991.38, 1701],
  ["TopMetal1", 991.38, 1852.2], ["TopMetal1", 991.38, 2003.4], ["TopMetal1", 991.38, 2154.6], ["TopMetal1", 1041.14, 2003.4],
  ["TopMetal1", 1041.14, 2154.6], ["TopMetal1", 1066.98, 37.8], ["TopMetal1", 1066.98, 189], ["TopMetal1", 1066.98, 340.2],
  ["TopMetal1", 1066.98, 491.4], ["TopMetal1", 1066.98, 642.6], ["TopMetal1", 1066.98, 793.8], ["TopMetal1", 1066.98, 945],
  ["TopMetal1", 1066.98, 1096.2], ["TopMetal1", 1066.98, 1247.4], ["TopMetal1", 1066.98, 1398.6], ["TopMetal1", 1066.98, 1549.8],
  ["TopMetal1", 1066.98, 1701], ["TopMetal1", 1066.98, 1852.2], ["TopMetal1", 1066.98, 2003.4], ["TopMetal1", 1066.98, 2154.6],
  ["TopMetal1", 1142.58, 37.8], ["TopMetal1", 1142.58, 189], ["TopMetal1", 1142.58, 340.2], ["TopMetal1", 1142.58, 491.4],
  ["TopMetal1", 1142.58, 642.6], ["TopMetal1", 1142.58, 793.8], ["TopMetal1", 1142.58, 945], ["TopMetal1", 1142.58, 1096.2],
  ["TopMetal1", 1142.58, 1247.4], ["TopMetal1", 1142.58, 1398.6], ["TopMetal1", 1142.58, 1549.8], ["TopMetal1", 1142.58, 1701],
  ["TopMetal1", 1142.58, 1852.2], ["TopMetal1", 1142.58, 2003.4], ["TopMetal1", 1142.58, 2154.6], ["TopMetal1", 1218.18, 37.8],
  ["TopMetal1", 1218.18, 189], ["TopMetal1", 1218.18, 340.2], ["TopMetal1", 1218.18, 491.4], ["TopMetal1", 1218.18, 642.6],
  ["TopMetal1", 1218.18, 793.8], ["TopMetal1", 1218.18, 945], ["TopMetal1", 1218.18, 1096.2], ["TopMetal1", 1218.18, 1247.4],
  ["TopMetal1", 1218.18, 1398.6], ["TopMetal1", 1218.18, 1549.8], ["TopMetal1", 1218.18, 1701], ["TopMetal1", 1218.18, 1852.2],
  ["TopMetal1", 1218.18, 2003.4], ["TopMetal1", 1218.18, 2154.6], ["TopMetal1", 1293.78, 37.8], ["TopMetal1", 1293.78, 189],
  ["TopMetal1", 1293.78, 340.2], ["TopMetal1", 1293.78, 491.4], ["TopMetal1", 1293.78, 642.6], ["TopMetal1", 1293.78, 793.8],
  ["TopMetal1", 1293.78, 945], ["TopMetal1", 1293.78, 1096.2], ["TopMetal1", 1293.78, 1247.4], ["TopMetal1", 1293.78, 1398.6],
  ["TopMetal1", 1293.78, 1549.8], ["TopMetal1", 1293.78, 1701], ["TopMetal1", 1293.78, 1852.2], ["TopMetal1", 1293.78, 2003.4],
  ["TopMetal1", 1293.78, 2154.6], ["TopMetal1", 1369.38, 37.8], ["TopMetal1", 1369.38, 189], ["TopMetal1", 1369.38, 340.2],
  ["TopMetal1", 1369.38, 491.4], ["TopMetal1", 1369.38, 642.6], ["TopMetal1", 1369.38, 793.8], ["TopMetal1", 1369.38, 945],
  ["TopMetal1", 1369.38, 1096.2], ["TopMetal1", 1369.38, 1247.4], ["TopMetal1", 1369.38, 1398.6], ["TopMetal1", 1369.38, 1549.8],
  ["TopMetal1", 1369.38, 1701], ["TopMetal1", 1369.38, 1852.2], ["TopMetal1", 1369.38, 2003.4], ["TopMetal1", 1369.38, 2154.6],
  ["TopMetal1", 1444.98, 37.8], ["TopMetal1", 1444.98, 189], ["TopMetal1", 1444.98, 340.2], ["TopMetal1", 1444.98, 491.4],
  ["TopMetal1", 1444.98, 642.6], ["TopMetal1", 1444.98, 793.8], ["TopMetal1", 1444.98, 945], ["TopMetal1", 1444.98, 1096.2],
  ["TopMetal1", 1444.98, 1247.4], ["TopMetal1", 1444.98, 1398.6], ["TopMetal1", 1444.98, 1549.8], ["TopMetal1", 1444.98, 1701],
  ["TopMetal1", 1444.98, 1852.2], ["TopMetal1", 1444.98, 2003.4], ["TopMetal1", 1444.98, 2154.6],
]
sources.VSS = [
  ["TopMetal1", 121.98, 113.4], ["TopMetal1", 121.98, 264.6], ["TopMetal1", 121.98, 415.8], ["TopMetal1", 121.98, 567],
  ["TopMetal1", 121.98, 718.2], ["TopMetal1", 121.98, 869.4], ["TopMetal1", 121.98, 1020.6], ["TopMetal1", 121.98, 1171.8],
  ["TopMetal1", 121.98, 1323], ["TopMetal1", 121.98, 1474.2], ["TopMetal1", 121.98, 1625.4], ["TopMetal1", 121.98, 1776.6],
  ["TopMetal1", 121.98, 1927.8], ["TopMetal1", 121.98, 2079], ["TopMetal1", 197.58, 113.4], ["TopMetal1", 197.58, 264.6],
  ["TopMetal1", 197.58, 415.8], ["TopMetal1", 197.58, 567], ["TopMetal1", 197.58, 718.2], ["TopMetal1", 197.58, 869.4],
  ["TopMetal1", 197.58, 1020.6], ["TopMetal1", 197.58, 1171.8], ["TopMetal1", 197.58, 1323], ["TopMetal1", 197.58, 1474.2],
  ["TopMetal1", 197.58, 1625.4], ["TopMetal1", 197.58, 1776.6], ["TopMetal1", 197.58, 1927.8], ["TopMetal1", 197.58, 2079],
  ["TopMetal1", 273.18, 113.4], ["TopMetal1", 273.18, 264.6], ["TopMetal1", 273.18, 415.8], ["TopMetal1", 273.18, 567],
  ["TopMetal1", 273.18, 718.2], ["TopMetal1", 273.18, 869.4], ["TopMetal1", 273.18, 1020.6], ["TopMetal1", 273.18, 1171.8],
  ["TopMetal1", 273.18, 1323], ["TopMetal1", 273.18, 1474.2], ["TopMetal1", 273.18, 1625.4], ["TopMetal1", 273.18, 1776.6],
  ["TopMetal1", 273.18, 1927.8], ["TopMetal1", 273.18, 2079], ["TopMetal1", 348.78, 113.4], ["TopMetal1", 348.78, 264.6],
  ["TopMetal1", 348.78, 415.8], ["TopMetal1", 348.78, 567], ["TopMetal1", 348.78, 718.2], ["TopMetal1", 348.78, 869.4],
  ["TopMetal1", 348.78, 1020.6], ["TopMetal1", 348.78, 1171.8], ["TopMetal1", 348.78, 1323], ["TopMetal1", 348.78, 1474.2],
  ["TopMetal1", 348.78, 1625.4], ["TopMetal1", 348.78, 1776.6], ["TopMetal1", 348.78, 1927.8], ["TopMetal1", 348.78, 2079],
  ["TopMetal1", 424.38, 113.4], ["TopMetal1", 424.38, 264.6], ["TopMetal1", 424.38, 415.8], ["TopMetal1", 424.38, 567],
  ["TopMetal1", 424.38, 718.2], ["TopMetal1", 424.38, 869.4], ["TopMetal1", 424.38, 1020.6], ["TopMetal1", 424.38, 1171.8],
  ["TopMetal1", 424.38, 1323], ["TopMetal1", 424.38, 1474.2], ["TopMetal1", 424.38, 1625.4], ["TopMetal1", 424.38, 1776.6],
  ["TopMetal1", 424.38, 1927.8], ["TopMetal1", 424.38, 2079], ["TopMetal1", 499.98, 113.4], ["TopMetal1", 499.98, 264.6],
  ["TopMetal1", 499.98, 415.8], ["TopMetal1", 499.98, 567], ["TopMetal1", 499.98, 718.2], ["TopMetal1", 499.98, 869.4],
  ["TopMetal1", 499.98, 1020.6], ["TopMetal1", 499.98, 1171.8], ["TopMetal1", 499.98, 1323], ["TopMetal1", 499.98, 1474.2],
  ["TopMetal1", 499.98, 1625.4], ["TopMetal1", 499.98, 1776.6], ["TopMetal1", 499.98, 1927.8], ["TopMetal1", 499.98, 2079],
  ["TopMetal1", 575.58, 113.4], ["TopMetal1", 575.58, 264.6], ["TopMetal1", 575.58, 415.8], ["TopMetal1", 575.58, 567],
  ["TopMetal1", 575.58, 718.2], ["TopMetal1", 575.58, 869.4], ["TopMetal1", 575.58, 1020.6], ["TopMetal1", 575.58, 1171.8],
  ["TopMetal1", 575.58, 1323], ["TopMetal1", 575.58, 1474.2], ["TopMetal1", 575.58, 1625.4], ["TopMetal1", 575.58, 1776.6],
  ["TopMetal1", 575.58, 1927.8], ["TopMetal1", 575.58, 2079], ["TopMetal1", 651.18, 113.4], ["TopMetal1", 651.18, 264.6],
  ["TopMetal1", 651.18, 415.8], ["TopMetal1", 651.18, 567], ["TopMetal1", 651.18, 718.2], ["TopMetal1", 651.18, 869.4],
  ["TopMetal1", 651.18, 1020.6], ["TopMetal1", 651.18, 1171.8], ["TopMetal1", 651.18, 1323], ["TopMetal1", 651.18, 1474.2],
  ["TopMetal1", 651.18, 1625.4], ["TopMetal1", 651.18, 1776.6], ["TopMetal1", 651.18, 1927.8], ["TopMetal1", 651.18, 2079],
  ["TopMetal1", 726.78, 113.4], ["TopMetal1", 726.78, 264.6], ["TopMetal1", 726.78, 415.8], ["TopMetal1", 726.78, 567],
  ["TopMetal1", 726.78, 718.2], ["TopMetal1", 726.78, 869.4], ["TopMetal1", 726.78, 1020.6], ["TopMetal1", 726.78, 1171.8],
  ["TopMetal1", 726.78, 1323], ["TopMetal1", 726.78, 1474.2], ["TopMetal1", 726.78, 1625.4], ["TopMetal1", 726.78, 1776.6],
  ["TopMetal1", 726.78, 1927.8], ["TopMetal1", 726.78, 2079], ["TopMetal1", 802.38, 113.4], ["TopMetal1", 802.38, 264.6],
  ["TopMetal1", 802.38, 415.8], ["TopMetal1", 802.38, 567], ["TopMetal1", 802.38, 718.2], ["TopMetal1", 802.38, 869.4],
  ["TopMetal1", 802.38, 1020.6], ["TopMetal1", 802.38, 1171.8], ["TopMetal1", 802.38, 1323], ["TopMetal1", 802.38, 1474.2],
  ["TopMetal1", 802.38, 1625.4], ["TopMetal1", 802.38, 1776.6], ["TopMetal1", 802.38, 1927.8], ["TopMetal1", 802.38, 2079],
  ["TopMetal1", 877.98, 113.4], ["TopMetal1", 877.98, 264.6], ["TopMetal1", 877.98, 415.8], ["TopMetal1", 877.98, 567],
  ["TopMetal1", 877.98, 718.2], ["TopMetal1", 877.98, 869.4], ["TopMetal1", 877.98, 1020.6], ["TopMetal1", 877.98, 1171.8],
  ["TopMetal1", 877.98, 1323], ["TopMetal1", 877.98, 1474.2], ["TopMetal1", 877.98, 1625.4], ["TopMetal1", 877.98, 1776.6],
  ["TopMetal1", 877.98, 1927.8], ["TopMetal1", 877.98, 2079], ["TopMetal1", 953.58, 113.4], ["TopMetal1", 953.58, 264.6],
  ["TopMetal1", 953.58, 415.8], ["TopMetal1", 953.58, 567], ["TopMetal1", 953.58, 718.2], ["TopMetal1", 953.58, 869.4],
  ["TopMetal1", 953.58, 1020.6], ["TopMetal1", 953.58, 1171.8], ["TopMetal1", 953.58, 1323], ["TopMetal1", 953.58, 1474.2],
  ["TopMetal1", 953.58, 1625.4], ["TopMetal1", 953.58, 1776.6], ["TopMetal1", 953.58, 1927.8], ["TopMetal1", 953.58, 2079],
  ["TopMetal1", 1029.18, 113.4], ["TopMetal1", 1029.18, 264.6], ["TopMetal1", 1029.18, 415.8], ["TopMetal1", 1029.18, 567],
  ["TopMetal1", 1029.18, 718.2], ["TopMetal1", 1029.18, 869.4], ["TopMetal1", 1029.18, 1020.6], ["TopMetal1", 1029.18, 1171.8],
  ["TopMetal1", 1029.18, 1323], ["TopMetal1", 1029.18, 1474.2], ["TopMetal1", 1029.18, 1625.4], ["TopMetal1", 1029.18, 1776.6],
  ["TopMetal1", 1029.18, 1927.8], ["TopMetal1", 1029.18, 2079], ["TopMetal1", 1104.78, 113.4], ["TopMetal1", 1104.78, 264.6],
  ["TopMetal1", 1104.78, 415.8], ["TopMetal1", 1104.78, 567], ["TopMetal1", 1104.78, 718.2], ["TopMetal1", 1104.78, 869.4],
  ["TopMetal1", 1104.78, 1020.6], ["TopMetal1", 1104.78, 1171.8], ["TopMetal1", 1104.78, 1323], ["TopMetal1", 1104.78, 1474.2],
  ["TopMetal1", 1104.78, 1625.4], ["TopMetal1", 1104.78, 1776.6], ["TopMetal1", 1104.78, 1927.8], ["TopMetal1", 1104.78, 2079],
  ["TopMetal1", 1180.38, 113.4], ["TopMetal1", 1180.38, 264.6], ["TopMetal1", 1180.38, 415.8], ["TopMetal1", 1180.38, 567],
  ["TopMetal1", 1180.38, 718.2], ["TopMetal1", 1180.38, 869.4], ["TopMetal1", 1180.38, 1020.6], ["TopMetal1", 1180.38, 1171.8],
  ["TopMetal1", 1180.38, 1323], ["TopMetal1", 1180.38, 1474.2], ["TopMetal1", 1180.38, 1625.4], ["TopMetal1", 1180.38, 1776.6],
  ["TopMetal1", 1180.38, 1927.8], ["TopMetal1", 1180.38, 2079], ["TopMetal1", 1255.98, 113.4], ["TopMetal1", 1255.98, 264.6],
  ["TopMetal1", 1255.98, 415.8], ["TopMetal1", 1255.98, 567], ["TopMetal1", 1255.98, 718.2], ["TopMetal1", 1255.98, 869.4],
  ["TopMetal1", 1255.98, 1020.6], ["TopMetal1", 1255.98, 1171.8], ["TopMetal1", 1255.98, 1323], ["TopMetal1", 1255.98, 1474.2],
  ["TopMetal1", 1255.98, 1625.4], ["TopMetal1", 1255.98, 1776.6], ["TopMetal1", 1255.98, 1927.8], ["TopMetal1", 1255.98, 2079],
  ["TopMetal1", 1331.58, 113.4], ["TopMetal1", 1331.58, 264.6], ["TopMetal1", 1331.58, 415.8], ["TopMetal1", 1331.58, 567],
  ["TopMetal1", 1331.58, 718.2], ["TopMetal1", 1331.58, 869.4], ["TopMetal1", 1331.58, 1020.6], ["TopMetal1", 1331.58, 1171.8],
  ["TopMetal1", 1331.58, 1323], ["TopMetal1", 1331.58, 1474.2], ["TopMetal1", 1331.58, 1625.4], ["TopMetal1", 1331.58, 1776.6],
  ["TopMetal1", 1331.58, 1927.8], ["TopMetal1", 1331.58, 2079], ["TopMetal1", 1407.18, 113.4], ["TopMetal1", 1407.18, 264.6],
  ["TopMetal1", 1407.18, 415.8], ["TopMetal1", 1407.18, 567], ["TopMetal1", 1407.18, 718.2], ["TopMetal1", 1407.18, 869.4],
  ["TopMetal1", 1407.18, 1020.6], ["TopMetal1", 1407.18, 1171.8], ["TopMetal1", 1407.18, 1323], ["TopMetal1", 1407.18, 1474.2],
  ["TopMetal1", 1407.18, 1625.4], ["TopMetal1", 1407.18, 1776.6], ["TopMetal1", 1407.18, 1927.8], ["TopMetal1", 1407.18, 2079],
]
