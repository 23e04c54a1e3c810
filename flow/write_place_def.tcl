# Placed design as DEF and netlist

write_def $::env(RESULTS_DIR)/3_place.def

# Leave out taps, which have no function
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_place.v

# Report slack by clock
set clock_report_stage 3_5_place_dp
source [file join [file dirname [info script]] clock_slack.tcl]
