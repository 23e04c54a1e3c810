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
set design $::env(HANDOFF_NAME)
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

# Apply the layout tool's own timing settings for the views. They make the
# tool time every cell as the sign-off does, and without them a view can
# read paths that the sign-off does not see.
if { ![info exists ::env(HANDOFF_TIMING_TCL)] || ![file readable $::env(HANDOFF_TIMING_TCL)] } {
  error "HANDOFF_TIMING_TCL names no readable file of timing settings for the views"
}
source $::env(HANDOFF_TIMING_TCL)

# Take no early wire delay on the nets of the ports. A top charges the whole
# capacitance of a port net, the view's pin capacitance, to its own driver,
# and the wire then adds between nothing and its delay from an ideal ramp at
# the pin, which is what the view would otherwise hold. The block's own
# timing, with its driving cell on the wire's resistance, lies in between, so
# the full wire delay made the hold arcs of the inputs with long port nets
# (the host inputs) several ps optimistic. With no early wire delay the hold
# arcs read no more slack than the block; the late wire delay stays, so the
# setup arcs read no more slack either.
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [lsearch -exact {POWER GROUND} [$bterm getSigType]] >= 0 } {
    continue
  }
  set name [[$bterm getNet] getName]
  set net [get_nets -quiet $name]
  if { [llength $net] != 1 || [get_full_name $net] != $name } {
    error "no net $name of port [$bterm getName]"
  }
  lappend port_nets $net
}
set_timing_derate -early -net_delay 0.0 $port_nets
puts "Hand-off: no early wire delay on [llength $port_nets] port nets"

# Lump the short input nets on the early side. The derate above takes the
# wire's delay away but keeps the slew that the wire makes of the ideal ramp
# at the pin, so the hold arcs timed the first cell slower than a top's
# driver makes it, by up to 0.5 ps at media_rddata_tag[3] (1000 MHz).
# From 2 ps of wire delay the delay taken away outweighs the slew, and a
# lumped net cost up to 14 ps of hold at a top, so such nets keep their wire.
# The clock port is lumped too. The clock-to-output arcs are written at
# nominal delay, which the derate above does not reach, and through the
# clock net's wire and slower edge they read up to 0.4 ps more hold at a top
# than the block (scan_out[15], 1000 MHz). The late side keeps the wire, so
# the hold arcs of the inputs do not move.
set lump_wire_limit 2.0
set lumped 0
set kept 0
foreach port [all_inputs] {
  set pin [sta::get_port_pin $port]
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  if { [llength $loads] == 0 } {
    continue
  }
  set caps {}
  set wire 0
  foreach edge {rise fall} {
    set pi [sta::find_pi_elmore $pin $edge min]
    if { [llength $pi] != 3 } {
      error "no early parasitics on the net of input [get_full_name $port]"
    }
    lassign $pi near resistance far
    lappend caps [sta::capacitance_sta_ui [expr {$near + $far}]]
    foreach load $loads {
      set elmore [sta::find_elmore $pin $load $edge min]
      if { ![string is double -strict $elmore] } {
        error "no early wire delay from input [get_full_name $port] to [get_full_name $load]"
      }
      set wire [expr {max($wire, [sta::time_sta_ui $elmore])}]
    }
  }
  if { $wire >= $lump_wire_limit } {
    incr kept
    continue
  }
  sta::set_pi_model -min $pin [tcl::mathfunc::min {*}$caps] 0 0
  foreach load $loads {
    sta::set_elmore -min $pin $load 0
  }
  incr lumped
}
puts "Hand-off: $lumped input port nets lumped on the early side, $kept with $lump_wire_limit ps of wire or more kept"

# Read the sign-off timer's delays of every cell and net behind the port
# cells. The layout tool's own delay calculation finds other effective
# capacitances than the sign-off's timer (0.4% more behind the port buffer
# of scan_in[6]), which made the scan paths' data slower and the clock tree
# faster than in the block, and the hold arc of scan_in[6] (900 MHz)
# 0.28 ps short. The port
# cells and nets keep the tool's own calculation, which follows the slews
# that a top gives the pins.
read_sdf $::env(HANDOFF_SDF)
report_annotated_delay
puts "Hand-off: delays of [file tail $::env(HANDOFF_SDF)] read"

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
