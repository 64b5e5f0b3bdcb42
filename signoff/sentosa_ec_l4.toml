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
# sentosa_ec; scripts/check_floorplan.py prints this list from the placed grid.
[power]
mode = "$power_mode"
workload = "$power_workload"
