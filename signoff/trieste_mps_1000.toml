include = ["signoff/trieste_mps_1000.limits.toml", "signoff/trieste_mps.common.toml", "signoff/grade_1000.toml"]

# The layout of the 1000 MHz grade, built with GRADE=1000
[files]
synth = "build/grade_1000/synth/trieste_mps.v"
def = "build/grade_1000/flow/results/asap7/trieste_mps/eco/6_final.def"
gds = "build/grade_1000/flow/results/asap7/trieste_mps/eco/6_final.gds"
