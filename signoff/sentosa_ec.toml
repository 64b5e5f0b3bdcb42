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
  ["TopMetal1", 21.54, 37.8], ["TopMetal1", 21.54, 189], ["TopMetal1", 21.54, 340.2], ["TopMetal1", 21.54, 491.4],
  ["TopMetal1", 21.54, 642.6], ["TopMetal1", 21.54, 793.8], ["TopMetal1", 21.54, 945], ["TopMetal1", 21.54, 1096.2],
  ["TopMetal1", 21.54, 1247.4], ["TopMetal1", 21.54, 1398.6], ["TopMetal1", 21.54, 1549.8], ["TopMetal1", 21.54, 1701],
  ["TopMetal1", 21.54, 1852.2], ["TopMetal1", 21.54, 2003.4], ["TopMetal1", 21.54, 2154.6], ["TopMetal1", 97.14, 37.8],
  ["TopMetal1", 97.14, 189], ["TopMetal1", 97.14, 340.2], ["TopMetal1", 97.14, 491.4], ["TopMetal1", 97.14, 642.6],
  ["TopMetal1", 97.14, 793.8], ["TopMetal1", 97.14, 945], ["TopMetal1", 97.14, 1096.2], ["TopMetal1", 97.14, 1247.4],
  ["TopMetal1", 97.14, 1398.6], ["TopMetal1", 97.14, 1549.8], ["TopMetal1", 97.14, 1701], ["TopMetal1", 97.14, 1852.2],
  ["TopMetal1", 97.14, 2003.4], ["TopMetal1", 97.14, 2154.6], ["TopMetal1", 172.74, 37.8], ["TopMetal1", 172.74, 189],
  ["TopMetal1", 172.74, 340.2], ["TopMetal1", 172.74, 491.4], ["TopMetal1", 172.74, 642.6], ["TopMetal1", 172.74, 793.8],
  ["TopMetal1", 172.74, 945], ["TopMetal1", 172.74, 1096.2], ["TopMetal1", 172.74, 1247.4], ["TopMetal1", 172.74, 1398.6],
  ["TopMetal1", 172.74, 1549.8], ["TopMetal1", 172.74, 1701], ["TopMetal1", 172.74, 1852.2], ["TopMetal1", 172.74, 2003.4],
  ["TopMetal1", 172.74, 2154.6], ["TopMetal1", 248.34, 37.8], ["TopMetal1", 248.34, 189], ["TopMetal1", 248.34, 340.2],
  ["TopMetal1", 248.34, 491.4], ["TopMetal1", 248.34, 642.6], ["TopMetal1", 248.34, 793.8], ["TopMetal1", 248.34, 945],
  ["TopMetal1", 248.34, 1096.2], ["TopMetal1", 248.34, 1247.4], ["TopMetal1", 248.34, 1398.6], ["TopMetal1", 248.34, 1549.8],
  ["TopMetal1", 248.34, 1701], ["TopMetal1", 248.34, 1852.2], ["TopMetal1", 248.34, 2003.4], ["TopMetal1", 248.34, 2154.6],
  ["TopMetal1", 323.94, 37.8], ["TopMetal1", 323.94, 189], ["TopMetal1", 323.94, 340.2], ["TopMetal1", 323.94, 491.4],
  ["TopMetal1", 323.94, 642.6], ["TopMetal1", 323.94, 793.8], ["TopMetal1", 323.94, 945], ["TopMetal1", 323.94, 1096.2],
  ["TopMetal1", 323.94, 1247.4], ["TopMetal1", 323.94, 1398.6], ["TopMetal1", 323.94, 1549.8], ["TopMetal1", 323.94, 1701],
  ["TopMetal1", 323.94, 1852.2], ["TopMetal1", 323.94, 2003.4], ["TopMetal1", 323.94, 2154.6], ["TopMetal1", 399.54, 37.8],
  ["TopMetal1", 399.54, 189], ["TopMetal1", 399.54, 340.2], ["TopMetal1", 399.54, 491.4], ["TopMetal1", 399.54, 642.6],
  ["TopMetal1", 399.54, 793.8], ["TopMetal1", 399.54, 945], ["TopMetal1", 399.54, 1096.2], ["TopMetal1", 399.54, 1247.4],
  ["TopMetal1", 399.54, 1398.6], ["TopMetal1", 399.54, 1549.8], ["TopMetal1", 399.54, 1701], ["TopMetal1", 399.54, 1852.2],
  ["TopMetal1", 399.54, 2003.4], ["TopMetal1", 399.54, 2154.6], ["TopMetal1", 475.14, 37.8], ["TopMetal1", 475.14, 189],
  ["TopMetal1", 475.14, 340.2], ["TopMetal1", 475.14, 491.4], ["TopMetal1", 475.14, 642.6], ["TopMetal1", 475.14, 793.8],
  ["TopMetal1", 475.14, 945], ["TopMetal1", 475.14, 1096.2], ["TopMetal1", 475.14, 1247.4], ["TopMetal1", 475.14, 1398.6],
  ["TopMetal1", 475.14, 1549.8], ["TopMetal1", 475.14, 1701], ["TopMetal1", 475.14, 1852.2], ["TopMetal1", 475.14, 2003.4],
  ["TopMetal1", 475.14, 2154.6], ["TopMetal1", 550.74, 37.8], ["TopMetal1", 550.74, 189], ["TopMetal1", 550.74, 340.2],
  ["TopMetal1", 550.74, 491.4], ["TopMetal1", 550.74, 642.6], ["TopMetal1", 550.74, 793.8], ["TopMetal1", 550.74, 945],
  ["TopMetal1", 550.74, 1096.2], ["TopMetal1", 550.74, 1247.4], ["TopMetal1", 550.74, 1398.6], ["TopMetal1", 550.74, 1549.8],
  ["TopMetal1", 550.74, 1701], ["TopMetal1", 550.74, 1852.2], ["TopMetal1", 550.74, 2003.4], ["TopMetal1", 550.74, 2154.6],
  ["TopMetal1", 626.34, 37.8], ["TopMetal1", 626.34, 189], ["TopMetal1", 626.34, 340.2], ["TopMetal1", 626.34, 491.4],
  ["TopMetal1", 626.34, 642.6], ["TopMetal1", 626.34, 793.8], ["TopMetal1", 626.34, 945], ["TopMetal1", 626.34, 1096.2],
  ["TopMetal1", 626.34, 1247.4], ["TopMetal1", 626.34, 1398.6], ["TopMetal1", 626.34, 1549.8], ["TopMetal1", 626.34, 1701],
  ["TopMetal1", 626.34, 1852.2], ["TopMetal1", 626.34, 2003.4], ["TopMetal1", 626.34, 2154.6], ["TopMetal1", 701.94, 37.8],
  ["TopMetal1", 701.94, 189], ["TopMetal1", 701.94, 340.2], ["TopMetal1", 701.94, 491.4], ["TopMetal1", 701.94, 642.6],
  ["TopMetal1", 701.94, 793.8], ["TopMetal1", 701.94, 945], ["TopMetal1", 701.94, 1096.2], ["TopMetal1", 701.94, 1247.4],
  ["TopMetal1", 701.94, 1398.6], ["TopMetal1", 701.94, 1549.8], ["TopMetal1", 701.94, 1701], ["TopMetal1", 701.94, 1852.2],
  ["TopMetal1", 701.94, 2003.4], ["TopMetal1", 701.94, 2154.6], ["TopMetal1", 777.54, 37.8], ["TopMetal1", 777.54, 189],
  ["TopMetal1", 777.54, 340.2], ["TopMetal1", 777.54, 491.4], ["TopMetal1", 777.54, 642.6], ["TopMetal1", 777.54, 793.8],
  ["TopMetal1", 777.54, 945], ["TopMetal1", 777.54, 1096.2], ["TopMetal1", 777.54, 1247.4], ["TopMetal1", 777.54, 1398.6],
  ["TopMetal1", 777.54, 1549.8], ["TopMetal1", 777.54, 1701], ["TopMetal1", 777.54, 1852.2], ["TopMetal1", 777.54, 2003.4],
  ["TopMetal1", 777.54, 2154.6], ["TopMetal1", 853.14, 37.8], ["TopMetal1", 853.14, 189], ["TopMetal1", 853.14, 340.2],
  ["TopMetal1", 853.14, 491.4], ["TopMetal1", 853.14, 642.6], ["TopMetal1", 853.14, 793.8], ["TopMetal1", 853.14, 945],
  ["TopMetal1", 853.14, 1096.2], ["TopMetal1", 853.14, 1247.4], ["TopMetal1", 853.14, 1398.6], ["TopMetal1", 853.14, 1549.8],
  ["TopMetal1", 853.14, 1701], ["TopMetal1", 853.14, 1852.2], ["TopMetal1", 853.14, 2003.4], ["TopMetal1", 853.14, 2154.6],
  ["TopMetal1", 928.74, 37.8], ["TopMetal1", 928.74, 189], ["TopMetal1", 928.74, 340.2], ["TopMetal1", 928.74, 491.4],
  ["TopMetal1", 928.74, 642.6], ["TopMetal1", 928.74, 793.8], ["TopMetal1", 928.74, 945], ["TopMetal1", 928.74, 1096.2],
  ["TopMetal1", 928.74, 1247.4], ["TopMetal1", 928.74, 1398.6], ["TopMetal1", 928.74, 1549.8], ["TopMetal1", 928.74, 1701],
  ["TopMetal1", 928.74, 1852.2], ["TopMetal1", 928.74, 2003.4], ["TopMetal1", 928.74, 2154.6], ["TopMetal1", 1004.34, 37.8],
  ["TopMetal1", 1004.34, 189], ["TopMetal1", 1004.34, 340.2], ["TopMetal1", 1004.34, 491.4], ["TopMetal1", 1004.34, 642.6],
  ["TopMetal1", 1004.34, 793.8], ["TopMetal1", 1004.34, 945], ["TopMetal1", 1004.34, 1096.2], ["TopMetal1", 1004.34, 1247.4],
  ["TopMetal1", 1004.34, 1398.6], ["TopMetal1", 1004.34, 1549.8], ["TopMetal1", 1004.34, 1701], ["TopMetal1", 1004.34, 1852.2],
  ["TopMetal1", 1004.34, 2003.4], ["TopMetal1", 1004.34, 2154.6], ["TopMetal1", 1054.82, 2003.4], ["TopMetal1", 1054.82, 2154.6],
  ["TopMetal1", 1079.94, 37.8], ["TopMetal1", 1079.94, 189], ["TopMetal1", 1079.94, 340.2], ["TopMetal1", 1079.94, 491.4],
  ["TopMetal1", 1079.94, 642.6], ["TopMetal1", 1079.94, 793.8], ["TopMetal1", 1079.94, 945], ["TopMetal1", 1079.94, 1096.2],
  ["TopMetal1", 1079.94, 1247.4], ["TopMetal1", 1079.94, 1398.6], ["TopMetal1", 1079.94, 1549.8], ["TopMetal1", 1079.94, 1701],
  ["TopMetal1", 1079.94, 1852.2], ["TopMetal1", 1079.94, 2003.4], ["TopMetal1", 1079.94, 2154.6], ["TopMetal1", 1155.54, 37.8],
  ["TopMetal1", 1155.54, 189], ["TopMetal1", 1155.54, 340.2], ["TopMetal1", 1155.54, 491.4], ["TopMetal1", 1155.54, 642.6],
  ["TopMetal1", 1155.54, 793.8], ["TopMetal1", 1155.54, 945], ["TopMetal1", 1155.54, 1096.2], ["TopMetal1", 1155.54, 1247.4],
  ["TopMetal1", 1155.54, 1398.6], ["TopMetal1", 1155.54, 1549.8], ["TopMetal1", 1155.54, 1701], ["TopMetal1", 1155.54, 1852.2],
  ["TopMetal1", 1155.54, 2003.4], ["TopMetal1", 1155.54, 2154.6], ["TopMetal1", 1231.14, 37.8], ["TopMetal1", 1231.14, 189],
  ["TopMetal1", 1231.14, 340.2], ["TopMetal1", 1231.14, 491.4], ["TopMetal1", 1231.14, 642.6], ["TopMetal1", 1231.14, 793.8],
  ["TopMetal1", 1231.14, 945], ["TopMetal1", 1231.14, 1096.2], ["TopMetal1", 1231.14, 1247.4], ["TopMetal1", 1231.14, 1398.6],
  ["TopMetal1", 1231.14, 1549.8], ["TopMetal1", 1231.14, 1701], ["TopMetal1", 1231.14, 1852.2], ["TopMetal1", 1231.14, 2003.4],
  ["TopMetal1", 1231.14, 2154.6], ["TopMetal1", 1306.74, 37.8], ["TopMetal1", 1306.74, 189], ["TopMetal1", 1306.74, 340.2],
  ["TopMetal1", 1306.74, 491.4], ["TopMetal1", 1306.74, 642.6], ["TopMetal1", 1306.74, 793.8], ["TopMetal1", 1306.74, 945],
  ["TopMetal1", 1306.74, 1096.2], ["TopMetal1", 1306.74, 1247.4], ["TopMetal1", 1306.74, 1398.6], ["TopMetal1", 1306.74, 1549.8],
  ["TopMetal1", 1306.74, 1701], ["TopMetal1", 1306.74, 1852.2], ["TopMetal1", 1306.74, 2003.4], ["TopMetal1", 1306.74, 2154.6],
  ["TopMetal1", 1382.34, 37.8], ["TopMetal1", 1382.34, 189], ["TopMetal1", 1382.34, 340.2], ["TopMetal1", 1382.34, 491.4],
  ["TopMetal1", 1382.34, 642.6], ["TopMetal1", 1382.34, 793.8], ["TopMetal1", 1382.34, 945], ["TopMetal1", 1382.34, 1096.2],
  ["TopMetal1", 1382.34, 1247.4], ["TopMetal1", 1382.34, 1398.6], ["TopMetal1", 1382.34, 1549.8], ["TopMetal1", 1382.34, 1701],
  ["TopMetal1", 1382.34, 1852.2], ["TopMetal1", 1382.34, 2003.4], ["TopMetal1", 1382.34, 2154.6], ["TopMetal1", 1457.94, 37.8],
  ["TopMetal1", 1457.94, 189], ["TopMetal1", 1457.94, 340.2], ["TopMetal1", 1457.94, 491.4], ["TopMetal1", 1457.94, 642.6],
  ["TopMetal1", 1457.94, 793.8], ["TopMetal1", 1457.94, 945], ["TopMetal1", 1457.94, 1096.2], ["TopMetal1", 1457.94, 1247.4],
  ["TopMetal1", 1457.94, 1398.6], ["TopMetal1", 1457.94, 1549.8], ["TopMetal1", 1457.94, 1701], ["TopMetal1", 1457.94, 1852.2],
  ["TopMetal1", 1457.94, 2003.4], ["TopMetal1", 1457.94, 2154.6],
]
sources.VSS = [
  ["TopMetal1", 59.34, 113.4], ["TopMetal1", 59.34, 264.6], ["TopMetal1", 59.34, 415.8], ["TopMetal1", 59.34, 567],
  ["TopMetal1", 59.34, 718.2], ["TopMetal1", 59.34, 869.4], ["TopMetal1", 59.34, 1020.6], ["TopMetal1", 59.34, 1171.8],
  ["TopMetal1", 59.34, 1323], ["TopMetal1", 59.34, 1474.2], ["TopMetal1", 59.34, 1625.4], ["TopMetal1", 59.34, 1776.6],
  ["TopMetal1", 59.34, 1927.8], ["TopMetal1", 59.34, 2079], ["TopMetal1", 59.34, 2230.2], ["TopMetal1", 134.94, 113.4],
  ["TopMetal1", 134.94, 264.6], ["TopMetal1", 134.94, 415.8], ["TopMetal1", 134.94, 567], ["TopMetal1", 134.94, 718.2],
  ["TopMetal1", 134.94, 869.4], ["TopMetal1", 134.94, 1020.6], ["TopMetal1", 134.94, 1171.8], ["TopMetal1", 134.94, 1323],
  ["TopMetal1", 134.94, 1474.2], ["TopMetal1", 134.94, 1625.4], ["TopMetal1", 134.94, 1776.6], ["TopMetal1", 134.94, 1927.8],
  ["TopMetal1", 134.94, 2079], ["TopMetal1", 134.94, 2230.2], ["TopMetal1", 210.54, 113.4], ["TopMetal1", 210.54, 264.6],
  ["TopMetal1", 210.54, 415.8], ["TopMetal1", 210.54, 567], ["TopMetal1", 210.54, 718.2], ["TopMetal1", 210.54, 869.4],
  ["TopMetal1", 210.54, 1020.6], ["TopMetal1", 210.54, 1171.8], ["TopMetal1", 210.54, 1323], ["TopMetal1", 210.54, 1474.2],
  ["TopMetal1", 210.54, 1625.4], ["TopMetal1", 210.54, 1776.6], ["TopMetal1", 210.54, 1927.8], ["TopMetal1", 210.54, 2079],
  ["TopMetal1", 210.54, 2230.2], ["TopMetal1", 286.14, 113.4], ["TopMetal1", 286.14, 264.6], ["TopMetal1", 286.14, 415.8],
  ["TopMetal1", 286.14, 567], ["TopMetal1", 286.14, 718.2], ["TopMetal1", 286.14, 869.4], ["TopMetal1", 286.14, 1020.6],
  ["TopMetal1", 286.14, 1171.8], ["TopMetal1", 286.14, 1323], ["TopMetal1", 286.14, 1474.2], ["TopMetal1", 286.14, 1625.4],
  ["TopMetal1", 286.14, 1776.6], ["TopMetal1", 286.14, 1927.8], ["TopMetal1", 286.14, 2079], ["TopMetal1", 286.14, 2230.2],
  ["TopMetal1", 361.74, 113.4], ["TopMetal1", 361.74, 264.6], ["TopMetal1", 361.74, 415.8], ["TopMetal1", 361.74, 567],
  ["TopMetal1", 361.74, 718.2], ["TopMetal1", 361.74, 869.4], ["TopMetal1", 361.74, 1020.6], ["TopMetal1", 361.74, 1171.8],
  ["TopMetal1", 361.74, 1323], ["TopMetal1", 361.74, 1474.2], ["TopMetal1", 361.74, 1625.4], ["TopMetal1", 361.74, 1776.6],
  ["TopMetal1", 361.74, 1927.8], ["TopMetal1", 361.74, 2079], ["TopMetal1", 361.74, 2230.2], ["TopMetal1", 437.34, 113.4],
  ["TopMetal1", 437.34, 264.6], ["TopMetal1", 437.34, 415.8], ["TopMetal1", 437.34, 567], ["TopMetal1", 437.34, 718.2],
  ["TopMetal1", 437.34, 869.4], ["TopMetal1", 437.34, 1020.6], ["TopMetal1", 437.34, 1171.8], ["TopMetal1", 437.34, 1323],
  ["TopMetal1", 437.34, 1474.2], ["TopMetal1", 437.34, 1625.4], ["TopMetal1", 437.34, 1776.6], ["TopMetal1", 437.34, 1927.8],
  ["TopMetal1", 437.34, 2079], ["TopMetal1", 437.34, 2230.2], ["TopMetal1", 512.94, 113.4], ["TopMetal1", 512.94, 264.6],
  ["TopMetal1", 512.94, 415.8], ["TopMetal1", 512.94, 567], ["TopMetal1", 512.94, 718.2], ["TopMetal1", 512.94, 869.4],
  ["TopMetal1", 512.94, 1020.6], ["TopMetal1", 512.94, 1171.8], ["TopMetal1", 512.94, 1323], ["TopMetal1", 512.94, 1474.2],
  ["TopMetal1", 512.94, 1625.4], ["TopMetal1", 512.94, 1776.6], ["TopMetal1", 512.94, 1927.8], ["TopMetal1", 512.94, 2079],
  ["TopMetal1", 512.94, 2230.2], ["TopMetal1", 588.54, 113.4], ["TopMetal1", 588.54, 264.6], ["TopMetal1", 588.54, 415.8],
  ["TopMetal1", 588.54, 567], ["TopMetal1", 588.54, 718.2], ["TopMetal1", 588.54, 869.4], ["TopMetal1", 588.54, 1020.6],
  ["TopMetal1", 588.54, 1171.8], ["TopMetal1", 588.54, 1323], ["TopMetal1", 588.54, 1474.2], ["TopMetal1", 588.54, 1625.4],
  ["TopMetal1", 588.54, 1776.6], ["TopMetal1", 588.54, 1927.8], ["TopMetal1", 588.54, 2079], ["TopMetal1", 588.54, 2230.2],
  ["TopMetal1", 664.14, 113.4], ["TopMetal1", 664.14, 264.6], ["TopMetal1", 664.14, 415.8], ["TopMetal1", 664.14, 567],
  ["TopMetal1", 664.14, 718.2], ["TopMetal1", 664.14, 869.4], ["TopMetal1", 664.14, 1020.6], ["TopMetal1", 664.14, 1171.8],
  ["TopMetal1", 664.14, 1323], ["TopMetal1", 664.14, 1474.2], ["TopMetal1", 664.14, 1625.4], ["TopMetal1", 664.14, 1776.6],
  ["TopMetal1", 664.14, 1927.8], ["TopMetal1", 664.14, 2079], ["TopMetal1", 664.14, 2230.2], ["TopMetal1", 739.74, 113.4],
  ["TopMetal1", 739.74, 264.6], ["TopMetal1", 739.74, 415.8], ["TopMetal1", 739.74, 567], ["TopMetal1", 739.74, 718.2],
  ["TopMetal1", 739.74, 869.4], ["TopMetal1", 739.74, 1020.6], ["TopMetal1", 739.74, 1171.8], ["TopMetal1", 739.74, 1323],
  ["TopMetal1", 739.74, 1474.2], ["TopMetal1", 739.74, 1625.4], ["TopMetal1", 739.74, 1776.6], ["TopMetal1", 739.74, 1927.8],
  ["TopMetal1", 739.74, 2079], ["TopMetal1", 739.74, 2230.2], ["TopMetal1", 815.34, 113.4], ["TopMetal1", 815.34, 264.6],
  ["TopMetal1", 815.34, 415.8], ["TopMetal1", 815.34, 567], ["TopMetal1", 815.34, 718.2], ["TopMetal1", 815.34, 869.4],
  ["TopMetal1", 815.34, 1020.6], ["TopMetal1", 815.34, 1171.8], ["TopMetal1", 815.34, 1323], ["TopMetal1", 815.34, 1474.2],
  ["TopMetal1", 815.34, 1625.4], ["TopMetal1", 815.34, 1776.6], ["TopMetal1", 815.34, 1927.8], ["TopMetal1", 815.34, 2079],
  ["TopMetal1", 815.34, 2230.2], ["TopMetal1", 890.94, 113.4], ["TopMetal1", 890.94, 264.6], ["TopMetal1", 890.94, 415.8],
  ["TopMetal1", 890.94, 567], ["TopMetal1", 890.94, 718.2], ["TopMetal1", 890.94, 869.4], ["TopMetal1", 890.94, 1020.6],
  ["TopMetal1", 890.94, 1171.8], ["TopMetal1", 890.94, 1323], ["TopMetal1", 890.94, 1474.2], ["TopMetal1", 890.94, 1625.4],
  ["TopMetal1", 890.94, 1776.6], ["TopMetal1", 890.94, 1927.8], ["TopMetal1", 890.94, 2079], ["TopMetal1", 890.94, 2230.2],
  ["TopMetal1", 966.54, 113.4], ["TopMetal1", 966.54, 264.6], ["TopMetal1", 966.54, 415.8], ["TopMetal1", 966.54, 567],
  ["TopMetal1", 966.54, 718.2], ["TopMetal1", 966.54, 869.4], ["TopMetal1", 966.54, 1020.6], ["TopMetal1", 966.54, 1171.8],
  ["TopMetal1", 966.54, 1323], ["TopMetal1", 966.54, 1474.2], ["TopMetal1", 966.54, 1625.4], ["TopMetal1", 966.54, 1776.6],
  ["TopMetal1", 966.54, 1927.8], ["TopMetal1", 966.54, 2079], ["TopMetal1", 966.54, 2230.2], ["TopMetal1", 1042.14, 113.4],
  ["TopMetal1", 1042.14, 264.6], ["TopMetal1", 1042.14, 415.8], ["TopMetal1", 1042.14, 567], ["TopMetal1", 1042.14, 718.2],
  ["TopMetal1", 1042.14, 869.4], ["TopMetal1", 1042.14, 1020.6], ["TopMetal1", 1042.14, 1171.8], ["TopMetal1", 1042.14, 1323],
  ["TopMetal1", 1042.14, 1474.2], ["TopMetal1", 1042.14, 1625.4], ["TopMetal1", 1042.14, 1776.6], ["TopMetal1", 1042.14, 1927.8],
  ["TopMetal1", 1042.14, 2079], ["TopMetal1", 1042.14, 2230.2], ["TopMetal1", 1117.74, 113.4], ["TopMetal1", 1117.74, 264.6],
  ["TopMetal1", 1117.74, 415.8], ["TopMetal1", 1117.74, 567], ["TopMetal1", 1117.74, 718.2], ["TopMetal1", 1117.74, 869.4],
  ["TopMetal1", 1117.74, 1020.6], ["TopMetal1", 1117.74, 1171.8], ["TopMetal1", 1117.74, 1323], ["TopMetal1", 1117.74, 1474.2],
  ["TopMetal1", 1117.74, 1625.4], ["TopMetal1", 1117.74, 1776.6], ["TopMetal1", 1117.74, 1927.8], ["TopMetal1", 1117.74, 2079],
  ["TopMetal1", 1117.74, 2230.2], ["TopMetal1", 1193.34, 113.4], ["TopMetal1", 1193.34, 264.6], ["TopMetal1", 1193.34, 415.8],
  ["TopMetal1", 1193.34, 567], ["TopMetal1", 1193.34, 718.2], ["TopMetal1", 1193.34, 869.4], ["TopMetal1", 1193.34, 1020.6],
  ["TopMetal1", 1193.34, 1171.8], ["TopMetal1", 1193.34, 1323], ["TopMetal1", 1193.34, 1474.2], ["TopMetal1", 1193.34, 1625.4],
  ["TopMetal1", 1193.34, 1776.6], ["TopMetal1", 1193.34, 1927.8], ["TopMetal1", 1193.34, 2079], ["TopMetal1", 1193.34, 2230.2],
  ["TopMetal1", 1268.94, 113.4], ["TopMetal1", 1268.94, 264.6], ["TopMetal1", 1268.94, 415.8], ["TopMetal1", 1268.94, 567],
  ["TopMetal1", 1268.94, 718.2], ["TopMetal1", 1268.94, 869.4], ["TopMetal1", 1268.94, 1020.6], ["TopMetal1", 1268.94, 1171.8],
  ["TopMetal1", 1268.94, 1323], ["TopMetal1", 1268.94, 1474.2], ["TopMetal1", 1268.94, 1625.4], ["TopMetal1", 1268.94, 1776.6],
  ["TopMetal1", 1268.94, 1927.8], ["TopMetal1", 1268.94, 2079], ["TopMetal1", 1268.94, 2230.2], ["TopMetal1", 1344.54, 113.4],
  ["TopMetal1", 1344.54, 264.6], ["TopMetal1", 1344.54, 415.8], ["TopMetal1", 1344.54, 567], ["TopMetal1", 1344.54, 718.2],
  ["TopMetal1", 1344.54, 869.4], ["TopMetal1", 1344.54, 1020.6], ["TopMetal1", 1344.54, 1171.8], ["TopMetal1", 1344.54, 1323],
  ["TopMetal1", 1344.54, 1474.2], ["TopMetal1", 1344.54, 1625.4], ["TopMetal1", 1344.54, 1776.6], ["TopMetal1", 1344.54, 1927.8],
  ["TopMetal1", 1344.54, 2079], ["TopMetal1", 1344.54, 2230.2], ["TopMetal1", 1420.14, 113.4], ["TopMetal1", 1420.14, 264.6],
  ["TopMetal1", 1420.14, 415.8], ["TopMetal1", 1420.14, 567], ["TopMetal1", 1420.14, 718.2], ["TopMetal1", 1420.14, 869.4],
  ["TopMetal1", 1420.14, 1020.6], ["TopMetal1", 1420.14, 1171.8], ["TopMetal1", 1420.14, 1323], ["TopMetal1", 1420.14, 1474.2],
  ["TopMetal1", 1420.14, 1625.4], ["TopMetal1", 1420.14, 1776.6], ["TopMetal1", 1420.14, 1927.8], ["TopMetal1", 1420.14, 2079],
  ["TopMetal1", 1420.14, 2230.2],
]
