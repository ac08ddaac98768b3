include = "signoff/xta_channel.limits.toml"
design = "designs/xta_channel.json"

[files]
synth = "build/xta_channel/1_synth.v"
def = "build/xta_channel/6_final.def"
gds = "build/xta_channel/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xta_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xta_channel.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The bench runs the whole top, whose result and reference memories are
# not in this partition.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# PORT BUDGETS
# Shares of the top's port paths, derived in the constraints. The reset is
# not registered at its pin but fans out to every flop, so it keeps 40% of the
# period inside the partition.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20.0

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 4.687]
against = "mean"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.859]
output_ns = [0.0, 5.859]
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
against = "mean"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "layout swaps every register for its scan twin after the floorplan and stitches four chains from scan_in to scan_out by placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition's reset comes straight from its port, so in shift mode scan_mode has no reset synchronizer to bypass here; the port keeps the scan interface alike at both levels"
