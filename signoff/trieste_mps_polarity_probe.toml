include = ["signoff/trieste_mps.limits.toml", "signoff/trieste_mps.common.toml", "signoff/grade_900.toml"]
name = "trieste_mps-polarity_probe"

# Register polarity probe of the 900 MHz grade
# The logic checks alone (--only rtl,equiv) on an unplaced DEF of a
# synthesized netlist whose registers of one unit store their complement
# (make polarity-defs). -D netlist=control gives the same netlist unchanged.
[vars]
netlist = "probe"

[files]
synth = "build/polarity/control.v"
def = "build/polarity/$netlist.def"
