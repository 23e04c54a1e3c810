# Trieste-MPS sign-off settings of every layout

# Time-outs: every tool's time-out is multiplied by 3. The timing audit of
# each mode and corner runs in one thread and checks the block's 1,869 ports
# one by one. In run release-c1446c0 the audit of func at SS took 25.9
# minutes on this machine, about 0.83 s for each port, from start to end of
# the audit. On a machine of the same kind that ran every
# check about three times slower, it was still at media_rddata[475] after
# the 60-minute time-out. Three times the time-out, 180 minutes, leaves that
# machine's audit (about 78 minutes) more than twice its time.
patience = 3

# Port budgets in shift, in ns like the limits: every data and scan port takes half the shift period outside
# the block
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
