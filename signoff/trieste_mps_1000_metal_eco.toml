include = ["signoff/trieste_mps_1000.limits.toml", "signoff/trieste_mps.common.toml", "signoff/grade_1000.toml"]
name = "trieste_mps_1000-metal_eco"

# A functional fix is proved against the synthesized netlist of the changed
# RTL: give it with -D eco_synth=PATH.
[vars]
eco_synth = "build/grade_1000/synth/trieste_mps.v"

# Layout of the metal-only ECO stage (make metal-eco GRADE=1000)
[files]
synth = "$eco_synth"
def = "build/grade_1000/flow/results/asap7/trieste_mps/metal_eco/6_final.def"
gds = "build/grade_1000/flow/results/asap7/trieste_mps/metal_eco/6_final.gds"

# The signed-off layout of the grade that the stage starts from. Only metal
# and vias may differ from it.
[frozen]
start = "build/grade_1000/flow/results/asap7/trieste_mps/eco/6_final.def"
keep = ["base_layers", "pins", "outline", "ports"]
