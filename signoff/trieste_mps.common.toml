# Trieste-MPS sign-off settings of every layout

design = "design.json"

# Time-outs: every tool's time-out is multiplied by 3. The timing audit of
# each mode and corner runs in one thread and checks the block's 1,869 ports
# one by one. In run release-c1446c0 the audit of func at SS took 25.9
# minutes on this machine, about 0.83 s for each port, from start to end of
# the audit. On a machine of the same kind that ran every
# check about three times slower, it was still at media_rddata[475] after
# the 60-minute time-out. Three times the time-out, 180 minutes, leaves that
# machine's audit (about 78 minutes) more than twice its time.
patience = 3

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port budgets that the project sets, in ns like the limits: the scan ports in both modes, and every data port in shift.
# Each takes half the clk_core period outside the block.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["scan_in*", "scan_out*", "div_sync", "axil_*", "host_*", "media_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# SRAM macros: the kit's abstract and typical Liberty, with the project's own behavioural models
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" }
model = ["rtl/macros/fakeram7_64x28.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and the 16 chains are added in layout, and the RTL ties scan_out low"

# Inputs that the specification ignores
[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "address bits 1:0 are ignored (Trieste-MPS interface, AXI4-Lite)"

[[allow]]
what = "unread_input"
names = [
  "axil_wdata[8]", "axil_wdata[9]", "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]",
  "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]",
  "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]",
  "axil_wstrb[1]", "axil_wstrb[2]", "axil_wstrb[3]",
]
reason = "every writable register field lies in bits 7:0 and a write stores only its field's bits, so bytes 1 to 3 of the data and their strobes select nothing (Trieste-MPS interface, Registers)"

[[allow]]
what = "unread_input"
names = [
  "host_cmd[50]", "host_cmd[51]", "host_cmd[52]", "host_cmd[53]", "host_cmd[54]", "host_cmd[55]", "host_cmd[56]", "host_cmd[57]",
  "host_cmd[58]", "host_cmd[59]", "host_cmd[60]", "host_cmd[61]", "host_cmd[62]", "host_cmd[63]",
]
reason = "host command bits 63:50 are reserved and ignored (Trieste-MPS specification, Requests)"

[[allow]]
what = "unread_input"
names = ["host_wdata_last"]
reason = "a beat is taken in its position within its write and the last flag is ignored (Trieste-MPS interface, Host link)"

# Reset crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_h_n", "rst_dfi_n"]
modes = ["func"]
reason = "outside asynchronous resets, each released through its own two-flop synchronizer in u_clocks"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_h_n", "rst_dfi_n"]
modes = ["shift"]
reason = "the same synchronizers take the resets in shift, since they stay out of the scan chains and no test path bypasses them"

# IR drop in the functional mode, at the typical corner
[power]
mode = "func"
# Feed points stand for the package bumps. They sit on the M9 straps of the power grid, on every second
# strap pair, so 43.2 um apart in x and y. With the core's lower-left corner at (m, m), m = 2.16 um, they
# are, for every k and j that keep the point inside the core:
#   VDD  ["M9", m + 6.64 + 43.2 k, m + 6.64 + 43.2 j]
#   VSS  ["M9", m + 4.00 + 43.2 k, m + 4.00 + 43.2 j]
# The lists below are written by flow/feed_points.py from the final DEF, which also checks that every point
# lies on a strap of its own net. Run it again whenever the floorplan changes the die.
sources.VDD = [
  ["M9", 8.8, 8.8], ["M9", 8.8, 52], ["M9", 8.8, 95.2], ["M9", 52, 8.8], ["M9", 52, 52], ["M9", 52, 95.2],
  ["M9", 95.2, 8.8], ["M9", 95.2, 52], ["M9", 95.2, 95.2], ["M9", 138.4, 8.8], ["M9", 138.4, 52], ["M9", 138.4, 95.2],
  ["M9", 181.6, 8.8], ["M9", 181.6, 52], ["M9", 181.6, 95.2], ["M9", 224.8, 8.8], ["M9", 224.8, 52], ["M9", 224.8, 95.2],
]
sources.VSS = [
  ["M9", 6.16, 6.16], ["M9", 6.16, 49.36], ["M9", 6.16, 92.56], ["M9", 49.36, 6.16], ["M9", 49.36, 49.36], ["M9", 49.36, 92.56],
  ["M9", 92.56, 6.16], ["M9", 92.56, 49.36], ["M9", 92.56, 92.56], ["M9", 135.76, 6.16], ["M9", 135.76, 49.36], ["M9", 135.76, 92.56],
  ["M9", 178.96, 6.16], ["M9", 178.96, 49.36], ["M9", 178.96, 92.56], ["M9", 222.16, 6.16], ["M9", 222.16, 49.36], ["M9", 222.16, 92.56],
  ["M9", 265.36, 6.16], ["M9", 265.36, 49.36], ["M9", 265.36, 92.56],
]
