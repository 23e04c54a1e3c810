# Placed design as DEF and netlist

write_def $::env(RESULTS_DIR)/3_place.def

# Leave out taps, which have no function
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_place.v
