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
hold = { scan_en = 0, "u_lane*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into 8 chains after global placement, which also rewires each lane's scan_in from its tie-off to the chain, so that pin is held at its tied value for the comparison; the lane reads it only with scan_en high"

# POWER
# The grid is fed where the chip's TopMetal2 straps cross the top's TopMetal1 straps. The chip's
# straps run east to west, one of each net every 151.2 um, VDD at 37.8 um from the south edge of
# the die and VSS half a pitch above it. scripts/check_floorplan.py holds this list to the placed
# grid and prints it anew when the floorplan moves.
[power]
mode = "func_a"
sources.VDD = [
  ["TopMetal1", 83.7, 37.8], ["TopMetal1", 83.7, 189], ["TopMetal1", 83.7, 340.2], ["TopMetal1", 83.7, 491.4],
  ["TopMetal1", 83.7, 642.6], ["TopMetal1", 83.7, 793.8], ["TopMetal1", 83.7, 945], ["TopMetal1", 83.7, 1096.2],
  ["TopMetal1", 83.7, 1247.4], ["TopMetal1", 83.7, 1398.6], ["TopMetal1", 83.7, 1549.8], ["TopMetal1", 83.7, 1701],
  ["TopMetal1", 83.7, 1852.2], ["TopMetal1", 83.7, 2003.4], ["TopMetal1", 83.7, 2154.6], ["TopMetal1", 159.3, 37.8],
  ["TopMetal1", 159.3, 189], ["TopMetal1", 159.3, 340.2], ["TopMetal1", 159.3, 491.4], ["TopMetal1", 159.3, 642.6],
  ["TopMetal1", 159.3, 793.8], ["TopMetal1", 159.3, 945], ["TopMetal1", 159.3, 1096.2], ["TopMetal1", 159.3, 1247.4],
  ["TopMetal1", 159.3, 1398.6], ["TopMetal1", 159.3, 1549.8], ["TopMetal1", 159.3, 1701], ["TopMetal1", 159.3, 1852.2],
  ["TopMetal1", 159.3, 2003.4], ["TopMetal1", 159.3, 2154.6], ["TopMetal1", 234.9, 37.8], ["TopMetal1", 234.9, 189],
  ["TopMetal1", 234.9, 340.2], ["TopMetal1", 234.9, 491.4], ["TopMetal1", 234.9, 642.6], ["TopMetal1", 234.9, 793.8],
  ["TopMetal1", 234.9, 945], ["TopMetal1", 234.9, 1096.2], ["TopMetal1", 234.9, 1247.4], ["TopMetal1", 234.9, 1398.6],
  ["TopMetal1", 234.9, 1549.8], ["TopMetal1", 234.9, 1701], ["TopMetal1", 234.9, 1852.2], ["TopMetal1", 234.9, 2003.4],
  ["TopMetal1", 234.9, 2154.6], ["TopMetal1", 310.5, 37.8], ["TopMetal1", 310.5, 189], ["TopMetal1", 310.5, 340.2],
  ["TopMetal1", 310.5, 491.4], ["TopMetal1", 310.5, 642.6], ["TopMetal1", 310.5, 793.8], ["TopMetal1", 310.5, 945],
  ["TopMetal1", 310.5, 1096.2], ["TopMetal1", 310.5, 1247.4], ["TopMetal1", 310.5, 1398.6], ["TopMetal1", 310.5, 1549.8],
  ["TopMetal1", 310.5, 1701], ["TopMetal1", 310.5, 1852.2], ["TopMetal1", 310.5, 2003.4], ["TopMetal1", 310.5, 2154.6],
  ["TopMetal1", 386.1, 37.8], ["TopMetal1", 386.1, 189], ["TopMetal1", 386.1, 340.2], ["TopMetal1", 386.1, 491.4],
  ["TopMetal1", 386.1, 642.6], ["TopMetal1", 386.1, 793.8], ["TopMetal1", 386.1, 945], ["TopMetal1", 386.1, 1096.2],
  ["TopMetal1", 386.1, 1247.4], ["TopMetal1", 386.1, 1398.6], ["TopMetal1", 386.1, 1549.8], ["TopMetal1", 386.1, 1701],
  ["TopMetal1", 386.1, 1852.2], ["TopMetal1", 386.1, 2003.4], ["TopMetal1", 386.1, 2154.6], ["TopMetal1", 461.7, 37.8],
  ["TopMetal1", 461.7, 189], ["TopMetal1", 461.7, 340.2], ["TopMetal1", 461.7, 491.4], ["TopMetal1", 461.7, 642.6],
  ["TopMetal1", 461.7, 793.8], ["TopMetal1", 461.7, 945], ["TopMetal1", 461.7, 1096.2], ["TopMetal1", 461.7, 1247.4],
  ["TopMetal1", 461.7, 1398.6], ["TopMetal1", 461.7, 1549.8], ["TopMetal1", 461.7, 1701], ["TopMetal1", 461.7, 1852.2],
  ["TopMetal1", 461.7, 2003.4], ["TopMetal1", 461.7, 2154.6], ["TopMetal1", 537.3, 37.8], ["TopMetal1", 537.3, 189],
  ["TopMetal1", 537.3, 340.2], ["TopMetal1", 537.3, 491.4], ["TopMetal1", 537.3, 642.6], ["TopMetal1", 537.3, 793.8],
  ["TopMetal1", 537.3, 945], ["TopMetal1", 537.3, 1096.2], ["TopMetal1", 537.3, 1247.4], ["TopMetal1", 537.3, 1398.6],
  ["TopMetal1", 537.3, 1549.8], ["TopMetal1", 537.3, 1701], ["TopMetal1", 537.3, 1852.2], ["TopMetal1", 537.3, 2003.4],
  ["TopMetal1", 537.3, 2154.6], ["TopMetal1", 612.9, 37.8], ["TopMetal1", 612.9, 189], ["TopMetal1", 612.9, 340.2],
  ["TopMetal1", 612.9, 491.4], ["TopMetal1", 612.9, 642.6], ["TopMetal1", 612.9, 793.8], ["TopMetal1", 612.9, 945],
  ["TopMetal1", 612.9, 1096.2], ["TopMetal1", 612.9, 1247.4], ["TopMetal1", 612.9, 1398.6], ["TopMetal1", 612.9, 1549.8],
  ["TopMetal1", 612.9, 1701], ["TopMetal1", 612.9, 1852.2], ["TopMetal1", 612.9, 2003.4], ["TopMetal1", 612.9, 2154.6],
  ["TopMetal1", 688.5, 37.8], ["TopMetal1", 688.5, 189], ["TopMetal1", 688.5, 340.2], ["TopMetal1", 688.5, 491.4],
  ["TopMetal1", 688.5, 642.6], ["TopMetal1", 688.5, 793.8], ["TopMetal1", 688.5, 945], ["TopMetal1", 688.5, 1096.2],
  ["TopMetal1", 688.5, 1247.4], ["TopMetal1", 688.5, 1398.6], ["TopMetal1", 688.5, 1549.8], ["TopMetal1", 688.5, 1701],
  ["TopMetal1", 688.5, 1852.2], ["TopMetal1", 688.5, 2003.4], ["TopMetal1", 688.5, 2154.6], ["TopMetal1", 764.1, 37.8],
  ["TopMetal1", 764.1, 189], ["TopMetal1", 764.1, 340.2], ["TopMetal1", 764.1, 491.4], ["TopMetal1", 764.1, 642.6],
  ["TopMetal1", 764.1, 793.8], ["TopMetal1", 764.1, 945], ["TopMetal1", 764.1, 1096.2], ["TopMetal1", 764.1, 1247.4],
  ["TopMetal1", 764.1, 1398.6], ["TopMetal1", 764.1, 1549.8], ["TopMetal1", 764.1, 1701], ["TopMetal1", 764.1, 1852.2],
  ["TopMetal1", 764.1, 2003.4], ["TopMetal1", 764.1, 2154.6], ["TopMetal1", 839.7, 37.8], ["TopMetal1", 839.7, 189],
  ["TopMetal1", 839.7, 340.2], ["TopMetal1", 839.7, 491.4], ["TopMetal1", 839.7, 642.6], ["TopMetal1", 839.7, 793.8],
  ["TopMetal1", 839.7, 945], ["TopMetal1", 839.7, 1096.2], ["TopMetal1", 839.7, 1247.4], ["TopMetal1", 839.7, 1398.6],
  ["TopMetal1", 839.7, 1549.8], ["TopMetal1", 839.7, 1701], ["TopMetal1", 839.7, 1852.2], ["TopMetal1", 839.7, 2003.4],
  ["TopMetal1", 839.7, 2154.6], ["TopMetal1", 915.3, 37.8], ["TopMetal1", 915.3, 189], ["TopMetal1", 915.3, 340.2],
  ["TopMetal1", 915.3, 491.4], ["TopMetal1", 915.3, 642.6], ["TopMetal1", 915.3, 793.8], ["TopMetal1", 915.3, 945],
  ["TopMetal1", 915.3, 1096.2], ["TopMetal1", 915.3, 1247.4], ["TopMetal1", 915.3, 1398.6], ["TopMetal1", 915.3, 1549.8],
  ["TopMetal1", 915.3, 1701], ["TopMetal1", 915.3, 1852.2], ["TopMetal1", 915.3, 2003.4], ["TopMetal1", 915.3, 2154.6],
  ["TopMetal1", 990.9, 37.8], ["TopMetal1", 990.9, 189], ["TopMetal1", 990.9, 340.2], ["TopMetal1", 990.9, 491.4],
  ["TopMetal1", 990.9, 642.6], ["TopMetal1", 990.9, 793.8], ["TopMetal1", 990.9, 945], ["TopMetal1", 990.9, 1096.2],
  ["TopMetal1", 990.9, 1247.4], ["TopMetal1", 990.9, 1398.6], ["TopMetal1", 990.9, 1549.8], ["TopMetal1", 990.9, 1701],
  ["TopMetal1", 990.9, 1852.2], ["TopMetal1", 990.9, 2003.4], ["TopMetal1", 990.9, 2154.6], ["TopMetal1", 1041.14, 2003.4],
  ["TopMetal1", 1041.14, 2154.6], ["TopMetal1", 1066.5, 37.8], ["TopMetal1", 1066.5, 189], ["TopMetal1", 1066.5, 340.2],
  ["TopMetal1", 1066.5, 491.4], ["TopMetal1", 1066.5, 642.6], ["TopMetal1", 1066.5, 793.8], ["TopMetal1", 1066.5, 945],
  ["TopMetal1", 1066.5, 1096.2], ["TopMetal1", 1066.5, 1247.4], ["TopMetal1", 1066.5, 1398.6], ["TopMetal1", 1066.5, 1549.8],
  ["TopMetal1", 1066.5, 1701], ["TopMetal1", 1066.5, 1852.2], ["TopMetal1", 1066.5, 2003.4], ["TopMetal1", 1066.5, 2154.6],
  ["TopMetal1", 1142.1, 37.8], ["TopMetal1", 1142.1, 189], ["TopMetal1", 1142.1, 340.2], ["TopMetal1", 1142.1, 491.4],
  ["TopMetal1", 1142.1, 642.6], ["TopMetal1", 1142.1, 793.8], ["TopMetal1", 1142.1, 945], ["TopMetal1", 1142.1, 1096.2],
  ["TopMetal1", 1142.1, 1247.4], ["TopMetal1", 1142.1, 1398.6], ["TopMetal1", 1142.1, 1549.8], ["TopMetal1", 1142.1, 1701],
  ["TopMetal1", 1142.1, 1852.2], ["TopMetal1", 1142.1, 2003.4], ["TopMetal1", 1142.1, 2154.6], ["TopMetal1", 1217.7, 37.8],
  ["TopMetal1", 1217.7, 189], ["TopMetal1", 1217.7, 340.2], ["TopMetal1", 1217.7, 491.4], ["TopMetal1", 1217.7, 642.6],
  ["TopMetal1", 1217.7, 793.8], ["TopMetal1", 1217.7, 945], ["TopMetal1", 1217.7, 1096.2], ["TopMetal1", 1217.7, 1247.4],
  ["TopMetal1", 1217.7, 1398.6], ["TopMetal1", 1217.7, 1549.8], ["TopMetal1", 1217.7, 1701], ["TopMetal1", 1217.7, 1852.2],
  ["TopMetal1", 1217.7, 2003.4], ["TopMetal1", 1217.7, 2154.6], ["TopMetal1", 1293.3, 37.8], ["TopMetal1", 1293.3, 189],
  ["TopMetal1", 1293.3, 340.2], ["TopMetal1", 1293.3, 491.4], ["TopMetal1", 1293.3, 642.6], ["TopMetal1", 1293.3, 793.8],
  ["TopMetal1", 1293.3, 945], ["TopMetal1", 1293.3, 1096.2], ["TopMetal1", 1293.3, 1247.4], ["TopMetal1", 1293.3, 1398.6],
  ["TopMetal1", 1293.3, 1549.8], ["TopMetal1", 1293.3, 1701], ["TopMetal1", 1293.3, 1852.2], ["TopMetal1", 1293.3, 2003.4],
  ["TopMetal1", 1293.3, 2154.6], ["TopMetal1", 1368.9, 37.8], ["TopMetal1", 1368.9, 189], ["TopMetal1", 1368.9, 340.2],
  ["TopMetal1", 1368.9, 491.4], ["TopMetal1", 1368.9, 642.6], ["TopMetal1", 1368.9, 793.8], ["TopMetal1", 1368.9, 945],
  ["TopMetal1", 1368.9, 1096.2], ["TopMetal1", 1368.9, 1247.4], ["TopMetal1", 1368.9, 1398.6], ["TopMetal1", 1368.9, 1549.8],
  ["TopMetal1", 1368.9, 1701], ["TopMetal1", 1368.9, 1852.2], ["TopMetal1", 1368.9, 2003.4], ["TopMetal1", 1368.9, 2154.6],
  ["TopMetal1", 1444.5, 37.8], ["TopMetal1", 1444.5, 189], ["TopMetal1", 1444.5, 340.2], ["TopMetal1", 1444.5, 491.4],
  ["TopMetal1", 1444.5, 642.6], ["TopMetal1", 1444.5, 793.8], ["TopMetal1", 1444.5, 945], ["TopMetal1", 1444.5, 1096.2],
  ["TopMetal1", 1444.5, 1247.4], ["TopMetal1", 1444.5, 1398.6], ["TopMetal1", 1444.5, 1549.8], ["TopMetal1", 1444.5, 1701],
  ["TopMetal1", 1444.5, 1852.2], ["TopMetal1", 1444.5, 2003.4], ["TopMetal1", 1444.5, 2154.6],
]
sources.VSS = [
  ["TopMetal1", 121.5, 113.4], ["TopMetal1", 121.5, 264.6], ["TopMetal1", 121.5, 415.8], ["TopMetal1", 121.5, 567],
  ["TopMetal1", 121.5, 718.2], ["TopMetal1", 121.5, 869.4], ["TopMetal1", 121.5, 1020.6], ["TopMetal1", 121.5, 1171.8],
  ["TopMetal1", 121.5, 1323], ["TopMetal1", 121.5, 1474.2], ["TopMetal1", 121.5, 1625.4], ["TopMetal1", 121.5, 1776.6],
  ["TopMetal1", 121.5, 1927.8], ["TopMetal1", 121.5, 2079], ["TopMetal1", 197.1, 113.4], ["TopMetal1", 197.1, 264.6],
  ["TopMetal1", 197.1, 415.8], ["TopMetal1", 197.1, 567], ["TopMetal1", 197.1, 718.2], ["TopMetal1", 197.1, 869.4],
  ["TopMetal1", 197.1, 1020.6], ["TopMetal1", 197.1, 1171.8], ["TopMetal1", 197.1, 1323], ["TopMetal1", 197.1, 1474.2],
  ["TopMetal1", 197.1, 1625.4], ["TopMetal1", 197.1, 1776.6], ["TopMetal1", 197.1, 1927.8], ["TopMetal1", 197.1, 2079],
  ["TopMetal1", 272.7, 113.4], ["TopMetal1", 272.7, 264.6], ["TopMetal1", 272.7, 415.8], ["TopMetal1", 272.7, 567],
  ["TopMetal1", 272.7, 718.2], ["TopMetal1", 272.7, 869.4], ["TopMetal1", 272.7, 1020.6], ["TopMetal1", 272.7, 1171.8],
  ["TopMetal1", 272.7, 1323], ["TopMetal1", 272.7, 1474.2], ["TopMetal1", 272.7, 1625.4], ["TopMetal1", 272.7, 1776.6],
  ["TopMetal1", 272.7, 1927.8], ["TopMetal1", 272.7, 2079], ["TopMetal1", 348.3, 113.4], ["TopMetal1", 348.3, 264.6],
  ["TopMetal1", 348.3, 415.8], ["TopMetal1", 348.3, 567], ["TopMetal1", 348.3, 718.2], ["TopMetal1", 348.3, 869.4],
  ["TopMetal1", 348.3, 1020.6], ["TopMetal1", 348.3, 1171.8], ["TopMetal1", 348.3, 1323], ["TopMetal1", 348.3, 1474.2],
  ["TopMetal1", 348.3, 1625.4], ["TopMetal1", 348.3, 1776.6], ["TopMetal1", 348.3, 1927.8], ["TopMetal1", 348.3, 2079],
  ["TopMetal1", 423.9, 113.4], ["TopMetal1", 423.9, 264.6], ["TopMetal1", 423.9, 415.8], ["TopMetal1", 423.9, 567],
  ["TopMetal1", 423.9, 718.2], ["TopMetal1", 423.9, 869.4], ["TopMetal1", 423.9, 1020.6], ["TopMetal1", 423.9, 1171.8],
  ["TopMetal1", 423.9, 1323], ["TopMetal1", 423.9, 1474.2], ["TopMetal1", 423.9, 1625.4], ["TopMetal1", 423.9, 1776.6],
  ["TopMetal1", 423.9, 1927.8], ["TopMetal1", 423.9, 2079], ["TopMetal1", 499.5, 113.4], ["TopMetal1", 499.5, 264.6],
  ["TopMetal1", 499.5, 415.8], ["TopMetal1", 499.5, 567], ["TopMetal1", 499.5, 718.2], ["TopMetal1", 499.5, 869.4],
  ["TopMetal1", 499.5, 1020.6], ["TopMetal1", 499.5, 1171.8], ["TopMetal1", 499.5, 1323], ["TopMetal1", 499.5, 1474.2],
  ["TopMetal1", 499.5, 1625.4], ["TopMetal1", 499.5, 1776.6], ["TopMetal1", 499.5, 1927.8], ["TopMetal1", 499.5, 2079],
  ["TopMetal1", 575.1, 113.4], ["TopMetal1", 575.1, 264.6], ["TopMetal1", 575.1, 415.8], ["TopMetal1", 575.1, 567],
  ["TopMetal1", 575.1, 718.2], ["TopMetal1", 575.1, 869.4], ["TopMetal1", 575.1, 1020.6], ["TopMetal1", 575.1, 1171.8],
  ["TopMetal1", 575.1, 1323], ["TopMetal1", 575.1, 1474.2], ["TopMetal1", 575.1, 1625.4], ["TopMetal1", 575.1, 1776.6],
  ["TopMetal1", 575.1, 1927.8], ["TopMetal1", 575.1, 2079], ["TopMetal1", 650.7, 113.4], ["TopMetal1", 650.7, 264.6],
  ["TopMetal1", 650.7, 415.8], ["TopMetal1", 650.7, 567], ["TopMetal1", 650.7, 718.2], ["TopMetal1", 650.7, 869.4],
  ["TopMetal1", 650.7, 1020.6], ["TopMetal1", 650.7, 1171.8], ["TopMetal1", 650.7, 1323], ["TopMetal1", 650.7, 1474.2],
  ["TopMetal1", 650.7, 1625.4], ["TopMetal1", 650.7, 1776.6], ["TopMetal1", 650.7, 1927.8], ["TopMetal1", 650.7, 2079],
  ["TopMetal1", 726.3, 113.4], ["TopMetal1", 726.3, 264.6], ["TopMetal1", 726.3, 415.8], ["TopMetal1", 726.3, 567],
  ["TopMetal1", 726.3, 718.2], ["TopMetal1", 726.3, 869.4], ["TopMetal1", 726.3, 1020.6], ["TopMetal1", 726.3, 1171.8],
  ["TopMetal1", 726.3, 1323], ["TopMetal1", 726.3, 1474.2], ["TopMetal1", 726.3, 1625.4], ["TopMetal1", 726.3, 1776.6],
  ["TopMetal1", 726.3, 1927.8], ["TopMetal1", 726.3, 2079], ["TopMetal1", 801.9, 113.4], ["TopMetal1", 801.9, 264.6],
  ["TopMetal1", 801.9, 415.8], ["TopMetal1", 801.9, 567], ["TopMetal1", 801.9, 718.2], ["TopMetal1", 801.9, 869.4],
  ["TopMetal1", 801.9, 1020.6], ["TopMetal1", 801.9, 1171.8], ["TopMetal1", 801.9, 1323], ["TopMetal1", 801.9, 1474.2],
  ["TopMetal1", 801.9, 1625.4], ["TopMetal1", 801.9, 1776.6], ["TopMetal1", 801.9, 1927.8], ["TopMetal1", 801.9, 2079],
  ["TopMetal1", 877.5, 113.4], ["TopMetal1", 877.5, 264.6], ["TopMetal1", 877.5, 415.8], ["TopMetal1", 877.5, 567],
  ["TopMetal1", 877.5, 718.2], ["TopMetal1", 877.5, 869.4], ["TopMetal1", 877.5, 1020.6], ["TopMetal1", 877.5, 1171.8],
  ["TopMetal1", 877.5, 1323], ["TopMetal1", 877.5, 1474.2], ["TopMetal1", 877.5, 1625.4], ["TopMetal1", 877.5, 1776.6],
  ["TopMetal1", 877.5, 1927.8], ["TopMetal1", 877.5, 2079], ["TopMetal1", 953.1, 113.4], ["TopMetal1", 953.1, 264.6],
  ["TopMetal1", 953.1, 415.8], ["TopMetal1", 953.1, 567], ["TopMetal1", 953.1, 718.2], ["TopMetal1", 953.1, 869.4],
  ["TopMetal1", 953.1, 1020.6], ["TopMetal1", 953.1, 1171.8], ["TopMetal1", 953.1, 1323], ["TopMetal1", 953.1, 1474.2],
  ["TopMetal1", 953.1, 1625.4], ["TopMetal1", 953.1, 1776.6], ["TopMetal1", 953.1, 1927.8], ["TopMetal1", 953.1, 2079],
  ["TopMetal1", 1028.7, 113.4], ["TopMetal1", 1028.7, 264.6], ["TopMetal1", 1028.7, 415.8], ["TopMetal1", 1028.7, 567],
  ["TopMetal1", 1028.7, 718.2], ["TopMetal1", 1028.7, 869.4], ["TopMetal1", 1028.7, 1020.6], ["TopMetal1", 1028.7, 1171.8],
  ["TopMetal1", 1028.7, 1323], ["TopMetal1", 1028.7, 1474.2], ["TopMetal1", 1028.7, 1625.4], ["TopMetal1", 1028.7, 1776.6],
  ["TopMetal1", 1028.7, 1927.8], ["TopMetal1", 1028.7, 2079], ["TopMetal1", 1104.3, 113.4], ["TopMetal1", 1104.3, 264.6],
  ["TopMetal1", 1104.3, 415.8], ["TopMetal1", 1104.3, 567], ["TopMetal1", 1104.3, 718.2], ["TopMetal1", 1104.3, 869.4],
  ["TopMetal1", 1104.3, 1020.6], ["TopMetal1", 1104.3, 1171.8], ["TopMetal1", 1104.3, 1323], ["TopMetal1", 1104.3, 1474.2],
  ["TopMetal1", 1104.3, 1625.4], ["TopMetal1", 1104.3, 1776.6], ["TopMetal1", 1104.3, 1927.8], ["TopMetal1", 1104.3, 2079],
  ["TopMetal1", 1179.9, 113.4], ["TopMetal1", 1179.9, 264.6], ["TopMetal1", 1179.9, 415.8], ["TopMetal1", 1179.9, 567],
  ["TopMetal1", 1179.9, 718.2], ["TopMetal1", 1179.9, 869.4], ["TopMetal1", 1179.9, 1020.6], ["TopMetal1", 1179.9, 1171.8],
  ["TopMetal1", 1179.9, 1323], ["TopMetal1", 1179.9, 1474.2], ["TopMetal1", 1179.9, 1625.4], ["TopMetal1", 1179.9, 1776.6],
  ["TopMetal1", 1179.9, 1927.8], ["TopMetal1", 1179.9, 2079], ["TopMetal1", 1255.5, 113.4], ["TopMetal1", 1255.5, 264.6],
  ["TopMetal1", 1255.5, 415.8], ["TopMetal1", 1255.5, 567], ["TopMetal1", 1255.5, 718.2], ["TopMetal1", 1255.5, 869.4],
  ["TopMetal1", 1255.5, 1020.6], ["TopMetal1", 1255.5, 1171.8], ["TopMetal1", 1255.5, 1323], ["TopMetal1", 1255.5, 1474.2],
  ["TopMetal1", 1255.5, 1625.4], ["TopMetal1", 1255.5, 1776.6], ["TopMetal1", 1255.5, 1927.8], ["TopMetal1", 1255.5, 2079],
  ["TopMetal1", 1331.1, 113.4], ["TopMetal1", 1331.1, 264.6], ["TopMetal1", 1331.1, 415.8], ["TopMetal1", 1331.1, 567],
  ["TopMetal1", 1331.1, 718.2], ["TopMetal1", 1331.1, 869.4], ["TopMetal1", 1331.1, 1020.6], ["TopMetal1", 1331.1, 1171.8],
  ["TopMetal1", 1331.1, 1323], ["TopMetal1", 1331.1, 1474.2], ["TopMetal1", 1331.1, 1625.4], ["TopMetal1", 1331.1, 1776.6],
  ["TopMetal1", 1331.1, 1927.8], ["TopMetal1", 1331.1, 2079], ["TopMetal1", 1406.7, 113.4], ["TopMetal1", 1406.7, 264.6],
  ["TopMetal1", 1406.7, 415.8], ["TopMetal1", 1406.7, 567], ["TopMetal1", 1406.7, 718.2], ["TopMetal1", 1406.7, 869.4],
  ["TopMetal1", 1406.7, 1020.6], ["TopMetal1", 1406.7, 1171.8], ["TopMetal1", 1406.7, 1323], ["TopMetal1", 1406.7, 1474.2],
  ["TopMetal1", 1406.7, 1625.4], ["TopMetal1", 1406.7, 1776.6], ["TopMetal1", 1406.7, 1927.8], ["TopMetal1", 1406.7, 2079],
]
