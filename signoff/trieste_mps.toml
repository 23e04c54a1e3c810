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
# Feed points stand for the package bumps, one for each rail every 40 um in x and y, with VSS 20 um to the
# right of VDD. They are listed once the floorplan fixes the die (W by H um) and the M9 straps. For every
# k and j with the point inside the die, VDD gets ["M9", XV + 40 k, 20 + 40 j] and VSS gets
# ["M9", XV + 20 + 40 k, 20 + 40 j], where XV is the centre of the first VDD strap on M9.
# Until then the drop is fed over the grid's pins, which understates it.
sources.VDD = []
sources.VSS = []
