include = ["signoff/trieste_mps_tall.limits.toml", "signoff/trieste_mps.common.toml", "signoff/tall.toml"]
name = "trieste_mps_tall-metal_eco"

# A functional fix is proved against the synthesized netlist of the changed
# RTL: give it with -D eco_synth=PATH.
[vars]
eco_synth = "build/synth/trieste_mps.v"

# Layout of the metal-only ECO stage (make metal-eco OUTLINE=tall)
[files]
synth = "$eco_synth"
def = "build/tall/flow/results/asap7/trieste_mps/metal_eco/6_final.def"
gds = "build/tall/flow/results/asap7/trieste_mps/metal_eco/6_final.gds"

# The signed-off tall layout that the stage starts from. Only metal and
# vias may differ from it.
[frozen]
start = "build/tall/flow/results/asap7/trieste_mps/eco/6_final.def"
keep = ["base_layers", "pins", "outline", "ports"]
