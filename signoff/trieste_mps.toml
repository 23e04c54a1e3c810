include = ["signoff/trieste_mps.limits.toml", "signoff/trieste_mps.common.toml", "signoff/grade_900.toml"]

# The released layout of the 900 MHz grade. The settings that every layout
# of the block shares are in trieste_mps.common.toml, those of the grade in
# grade_900.toml.
[files]
synth = "build/synth/trieste_mps.v"
def = "build/flow/results/asap7/trieste_mps/eco/6_final.def"
gds = "build/flow/results/asap7/trieste_mps/eco/6_final.gds"
