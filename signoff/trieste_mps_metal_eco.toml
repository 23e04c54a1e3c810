include = ["signoff/trieste_mps.limits.toml", "signoff/trieste_mps.common.toml"]
name = "trieste_mps-metal_eco"

# Layout of the metal-only ECO stage (make metal-eco)
[files]
synth = "build/synth/trieste_mps.v"
def = "build/flow/results/asap7/trieste_mps/metal_eco/6_final.def"
gds = "build/flow/results/asap7/trieste_mps/metal_eco/6_final.gds"

# The signed-off layout that the stage starts from. Every cell, its place
# and the fill must stay, with the pins, ports and outline, so only metal
# and vias can differ.
[frozen]
start = "build/flow/results/asap7/trieste_mps/eco/6_final.def"
keep = ["base_layers", "pins", "outline", "ports"]
