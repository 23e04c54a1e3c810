include = "signoff/trieste_mps.limits.toml"
design = "design.json"

[files]
synth = "build/synth/trieste_mps.v"
def = "build/flow/results/asap7/trieste_mps/base/6_final.def"
gds = "build/flow/results/asap7/trieste_mps/base/6_final.gds"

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
# The lists stay empty until the floorplan fixes the die. Until then the drop is fed over every M9 strap,
# which understates it.
sources.VDD = []
sources.VSS = []
