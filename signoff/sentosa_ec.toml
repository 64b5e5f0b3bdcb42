include = "signoff/sentosa_ec.limits.toml"
design = "design.json"

[files]
synth = "build/flow/sentosa_ec/l3/results/ihp-sg13g2/sentosa_ec/base/1_2_yosys.v"
def = "build/flow/sentosa_ec/l3/results/ihp-sg13g2/sentosa_ec/base/6_final.def"
gds = "build/flow/sentosa_ec/l3/results/ihp-sg13g2/sentosa_ec/base/6_final.gds"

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
lef = "build/flow/ec_lane/base/views/ec_lane.lef"
gds = "build/flow/ec_lane/base/results/ihp-sg13g2/ec_lane/base/6_final.gds"
lib = { slow = "build/flow/ec_lane/base/views/ec_lane_slow.lib", typical = "build/flow/ec_lane/base/views/ec_lane_typ.lib", fast = "build/flow/ec_lane/base/views/ec_lane_fast.lib" }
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
[power]
mode = "func_a"
