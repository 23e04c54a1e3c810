# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep a share of each layer for the detailed router
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

# Repair timing in both modes. The constraints pick the registers that the
# port budgets count from by their clock arrivals, so the tree's wires are
# estimated first: without them the media port's reference came 7 ps before
# the clk_dfi mean at the fast corner, and repair padded every media input
# for it.
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement
time_both_modes

# Class the hold ends ahead of the stage's timing repair
source [file join [file dirname [info script]] hold_classes.tcl]
if { [info commands stock_repair_timing_helper] eq "" } {
  rename repair_timing_helper stock_repair_timing_helper
  proc repair_timing_helper { args } {
    report_hold_classes 5_1_grt
    stock_repair_timing_helper {*}$args
  }
}
