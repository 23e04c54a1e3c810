include = ["signoff/trieste_mps.limits.toml", "signoff/trieste_mps.common.toml", "signoff/grade_900.toml"]
name = "trieste_mps-metal_eco"

# A functional fix is proved against the synthesized netlist of the changed
# RTL: give it with -D eco_synth=PATH.
[vars]
eco_synth = "build/synth/trieste_mps.v"

# Layout of the metal-only ECO stage (make metal-eco)
[files]
synth = "$eco_synth"
def = "build/flow/results/asap7/trieste_mps/metal_eco/6_final.def"
gds = "build/flow/results/asap7/trieste_mps/metal_eco/6_final.gds"

# The signed-off layout that the stage starts from. Every cell, its place
# and the fill must stay, with the pins, ports and outline, so only metal
# and vias can differ.
[frozen]
start = "build/flow/results/asap7/trieste_mps/eco/6_final.def"
keep = ["base_layers", "pins", "outline", "ports"]
