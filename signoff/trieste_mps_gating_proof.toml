include = ["signoff/trieste_mps.limits.toml", "signoff/trieste_mps.common.toml", "signoff/grade_900.toml"]
name = "trieste_mps-gating_proof"

# Register clock gating against release 1.1
# The gated layout's final netlist is compared with release 1.1's
# synthesized netlist (make release-1.1-netlist), so every register must
# load in the same cycles as before. The register gates are proved as
# enables. Run it with make gating-proof, which runs the equivalence check
# alone.
[files]
synth = "build/release_1.1/build/synth/trieste_mps.v"
def = "build/flow/results/asap7/trieste_mps/eco/6_final.def"
gds = "build/flow/results/asap7/trieste_mps/eco/6_final.gds"
