include = "signoff/sdd_top.limits.toml"
design = "design.json"
# Four routed lanes make each layout check several times longer than at the
# lane.
patience = 2

[vars]
lane_views = "build/sdd_lane/views"
# The power check counts each lane with its own run's figure (29.32 mW,
# full rate), so only the top's own logic follows the workload: 8.67 mW on
# the BIST of all macros against 8.56 mW at full rate (run top-18, 125.96
# and 125.85 mW in all). The BIST run is the higher and is the check's
# workload. The chip as a whole draws more at full rate, since the lanes
# draw 22.8 mW each on the BIST (run lane-12).
workload = "test=bist"

[files]
synth = "build/sdd_top/synth.v"
odb = "build/sdd_top/final.odb"
gds = "build/sdd_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sdd_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdd_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sdd_top/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/sdd_top/bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/sdd_top/tap.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "sdd_lane"
lef = "$lane_views/sdd_lane.lef"
gds = "build/sdd_lane/final.gds"
lib = { slow = "$lane_views/sdd_lane_slow.lib", typical = "$lane_views/sdd_lane_typ.lib", fast = "$lane_views/sdd_lane_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after global placement; the RTL drives scan_out low"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "sg13g2_dllrq_1 lockup latches join the top's chain segments across clock branches"

# UNUSED AND CONSTANT PORTS
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hburst", "hprot", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[2*]", "hwdata[30]", "hwdata[31]"]
reason = "the slave takes word accesses only, treats SEQ as NONSEQ, ignores burst and protection, and has no writable field above bit 15"

[[allow]]
what = "constant_output"
names = ["m_rec_tdata[59]", "m_rec_tdata[60]", "m_rec_tdata[61]"]
reason = "a frame holds at most 979,200 heights of 15-bit magnitude, so a volume fits 35 bits, and these bits are zero in every beat type"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_tck_crossing.start_toggle"]
reason = "the TAP toggles this tck flop once for each BIST start, and two clk flops take it"

[[crossing]]
scheme = "synchroniser"
from = ["u_tck_crossing.request_toggle"]
reason = "the clk side toggles this flop once for each BIST status word that it holds for the TAP, and two tck flops take it"

[[crossing]]
scheme = "synchroniser"
from = ["u_tck_crossing.request_seen"]
reason = "the tck side toggles this flop as it loads a BIST status word, and two clk flops take it as the acknowledgement that lets the clk side hold the next word"

[[crossing]]
scheme = "qualified"
from = ["u_tck_crossing.status_held"]
reason = "BIST busy, done and fail bits cross as one held word: tck loads all 22 bits only when the synchronised request toggle changes, and the clk side keeps the word until that load is acknowledged, so it is stable for at least two tck periods before it is taken"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.*"]
modes = ["func"]
reason = "the core reset is released through a two-flop synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_ahb_front.*", "access_index*"]
modes = ["func"]
reason = "the AHB-Lite front end takes rst_n directly so that it never misses an address phase; the fabric releases rst_n on a clk edge, and recovery and removal are timed at its input delay"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP asynchronously, so its flops take trst_n directly; the release is timed by recovery and removal against tck at its input delay"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_tck_reset_sync.*"]
modes = ["func", "bist", "tap"]
reason = "rst_n also clears the TAP's start toggle, so that a TAP reset never reads as a start; its release reaches the toggle through a two-flop synchroniser on tck"

# POWER
[power]
workload = "$workload"
