# Hand-off views of trieste_mps

source $::env(SCRIPTS_DIR)/util.tcl

# Load the final design at the one corner that CORNERS names
set view_corner $::env(CORNERS)
if { [llength $view_corner] != 1 } {
  error "the hand-off views want one corner a session, not '$view_corner'"
}
set view_mode $::env(HANDOFF_MODE)
if { [lsearch -exact {func shift} $view_mode] < 0 } {
  error "HANDOFF_MODE must be func or shift, not '$view_mode'"
}
set out $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_SOURCE)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1

# Read the constraints of this mode without the driving cells. A driving
# cell on the clock port goes into every arc of the model, which then
# reads hold at the top better than flat timing does.
set_mode model
read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]

# Read the sign-off's parasitics of this corner
read_spef $::env(HANDOFF_SPEF)

# Write the timing view of this mode and corner
set view [file rootname [file tail $::env(HANDOFF_VIEW)]]
write_timing_model -corner $view_corner -library_name $view $::env(HANDOFF_VIEW)
puts "Hand-off: $view.lib in $view_mode at $view_corner with [file tail $::env(HANDOFF_SPEF)]"

# Write the abstract, the netlist and the constraints of each mode once
if { $view_mode == "func" && $view_corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_verilog -remove_cells [find_physical_only_masters] $out/$design.v
  foreach {mode sdc} [list func $::env(FLOW_SDC_FILE) shift $::env(SHIFT_SDC_FILE)] {
    read_sdc -mode $mode $sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
    write_sdc -mode $mode $out/${design}_$mode.sdc
  }
  puts "Hand-off: $design.lef, $design.v, ${design}_func.sdc and ${design}_shift.sdc"
}
