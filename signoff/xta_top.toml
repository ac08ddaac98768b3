include = "signoff/xta_top.limits.toml"
design = "design.json"
patience = 4

[vars]
channel = "build/xta_channel/views"

[files]
synth = "build/xta_top/1_synth.v"
def = "build/xta_top/6_final.def"
gds = "build/xta_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xta_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xta_top.shift.sdc"]

# PORT BUDGETS
# scan_out keeps its shift budget in func, where the constraints false-path it.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 10.0]

# DECKS
# The kit's extra rules run on one core for about half an hour at the top,
# with the partitions taken from their own runs.
[decks]
extra_rules = true

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "xta_channel"
lef = "$channel/xta_channel.lef"
gds = "build/xta_channel/6_final.gds"
lib = { slow = "$channel/xta_channel_slow_1p08V_125C.lib", typical = "$channel/xta_channel_typ_1p20V_25C.lib", fast = "$channel/xta_channel_fast_1p32V_m40C.lib" }

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.wr_gray", "u_cmd_fifo.rd_gray", "u_res_fifo.wr_gray", "u_res_fifo.rd_gray"]
reason = "FIFO pointers in Gray code change one bit a step and enter the other domain through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.wr_alive", "u_cmd_fifo.rd_alive", "u_res_fifo.wr_alive", "u_res_fifo.rd_alive"]
reason = "each FIFO side's status flag is a level that changes only when that side enters or leaves reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_fab_if.res_taken"]
reason = "the flag toggles once as the host takes a RESULT packet's last word and enters the core domain through a two-stage synchronizer, where the packet builder compares it with its own count of freed buffers"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.memory", "u_res_fifo.memory"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written, and is not written again before the synchronized read pointer frees it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through a two-stage synchronizer in their own domain, and core_rst_n through one in the fabric domain too, which closes the command port"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "with scan_mode high the resets bypass their synchronizers and reach every flop, and the tester holds them inactive while the chains shift"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after synthesis, and the RTL ties scan_out low"

# POWER
# Six feed points a rail, one in each sixth of the die's length, alternately on the TopMetal2 strap
# nearest the middle of the strip and the one nearest the middle of the partitions. The top's floorplan
# reads them from here and stops when a point leaves its sixth or misses a strap of its own rail.
[power]
sources.VDD = [["TopMetal2", 308.32, 163.78], ["TopMetal2", 924.96, 1123.78], ["TopMetal2", 1541.60, 163.78], ["TopMetal2", 2158.24, 1123.78], ["TopMetal2", 2774.88, 163.78], ["TopMetal2", 3391.52, 1123.78]]
sources.VSS = [["TopMetal2", 308.32, 143.78], ["TopMetal2", 924.96, 1103.78], ["TopMetal2", 1541.60, 143.78], ["TopMetal2", 2158.24, 1103.78], ["TopMetal2", 2774.88, 143.78], ["TopMetal2", 3391.52, 1103.78]]
