include = ["signoff/trieste_mps_tall.limits.toml", "signoff/trieste_mps.common.toml", "signoff/tall.toml"]

# The tall derivative: the 900 MHz grade's netlist in the 1:2 outline, built
# with OUTLINE=tall
[files]
synth = "build/synth/trieste_mps.v"
def = "build/tall/flow/results/asap7/trieste_mps/eco/6_final.def"
gds = "build/tall/flow/results/asap7/trieste_mps/eco/6_final.gds"
