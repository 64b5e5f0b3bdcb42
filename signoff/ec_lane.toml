include = "signoff/ec_lane.limits.toml"
design = "designs/ec_lane.json"
name = "$run_name"

# Power and IR drop are judged at the speed grade. make signoff signs the lane off a second time,
# whole, at the nominal clock, with -D run_name=ec_lane_nominal -D power_mode=func
# -D power_workload=test=mac, so that each top's power at the nominal clock can count the lanes.
# That run is recorded under its own name.
[vars]
run_name = "ec_lane"
power_mode = "func112"
power_workload = "test=mac +period_ns=8.87784091"

[files]
synth = "build/flow/ec_lane/base/results/ihp-sg13g2/ec_lane/base/1_2_yosys.v"
def = "build/flow/ec_lane/base/results/ihp-sg13g2/ec_lane/base/6_final.def"
gds = "build/flow/ec_lane/base/results/ihp-sg13g2/ec_lane/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ec_lane_func.sdc"]

# The 112.64 MHz speed grade: func with clk at 1000/112.64 ns
[[mode]]
name = "func112"
sdc = ["constraints/ec_lane_func112.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ec_lane_shift.sdc"]

# PORTS
# Every lane port is registered on both sides. Of the period, the top keeps 60% for its
# clock-to-output and the wire along the lane stack, and the lane 40% for its wire and setup,
# counted from the mean clock arrival at the lane's registers.
[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The top's own SRAMs, which the lane's testbench simulates by the kit's models
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the lane's flops are swapped for scan flops after the floorplan and stitched after global placement"

# BENCHES
# A WRITE against READ and STORE at every distance, checked at the lane's ports
[[extra_bench]]
top = "ec_lane_write_tb"
files = ["tests/lane/ec_lane_write_tb.sv"]
timescale = "1ns/1fs"
plusargs = ["+test=distance", "+test=traffic +seed=1", "+test=traffic +seed=2"]

# POWER
[power]
mode = "$power_mode"
workload = "$power_workload"
