include = "signoff/sdd_lane.limits.toml"
design = "designs/sdd_lane.json"

# The power check runs the full-rate workload, the higher of the two: run
# lane-12 drew 29.3 mW with it and 22.8 mW with the BIST of all macros
# (-D workload=test=bist).
[vars]
workload = "test=workload"

[files]
synth = "build/sdd_lane/synth.v"
odb = "build/sdd_lane/final.odb"
gds = "build/sdd_lane/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sdd_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdd_lane/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sdd_lane/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/sdd_lane/bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/sdd_lane/tap.sdc"]

# PORT BUDGETS
# Derived with the lane's constraints in constraints/sdd_lane/ports.tcl.
[[timing.port]]
name = ["rng_*", "mdl_*", "cfg_*", "run_*", "sts_*", "bist_*", "scan_*", "test_mode"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 50.0

[[timing.port]]
name = ["rst_n"]
input_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_4"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after global placement; the RTL drives scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no reset synchroniser to bypass; the port keeps its LEF, Liberty and RTL alike"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "sg13g2_dllrq_1 lockup latches end every lane segment of the scan chains"

# POWER
[power]
workload = "$workload"
