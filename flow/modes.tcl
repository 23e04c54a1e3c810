# Functional and shift modes

# The shift constraints hold scan_en and scan_mode at 1 by case analysis,
# as the sign-off reads them. OpenSTA then passes no rising edge through an
# integrated clock gate whose test enable is held at 1, so the flops behind
# the register gates (scan_en) and the divider gates (scan_mode) go
# untimed in shift and get no hold repair. The layout tool passed the edge
# in a trial, but the flow does not rest on one timer's reading. Its shift
# mode therefore leaves both ports free and holds the pins that choose the
# shift path instead: the scan enable of every scan flop on the chains
# (the spare flops keep their inputs tied low) and the scan_mode input of
# every scan-out gate. The gates then pass the clock as open gates do.
proc free_test_enables { } {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH* && name !~ spare_*"] \
    -filter "name == SE"]
  set scan_out_gates [get_pins -quiet scan_out_gate_*/B]
  if { [llength $scan_enables] == 0 } {
    error "no scan flop to hold in the shift path"
  }
  set_case_analysis 1 $scan_enables
  if { [llength $scan_out_gates] > 0 } {
    set_case_analysis 1 $scan_out_gates
  }
  puts "Modes: shift holds [llength $scan_enables] scan enables and [llength $scan_out_gates] scan-out gates at 1, the clock gates' test enables free"
}

# Time the shift mode beside the functional one, at both corners. The
# first mode that is named takes over the default mode and drops its
# constraints, so the functional constraints are read again into it.
proc time_both_modes { } {
  set ::clock_tree_built 1

  set_mode func
  read_sdc $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]

  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  set_mode shift
  free_test_enables
  set_propagated_clock [all_clocks]
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)

  # Leave the functional mode current, as the stage writes its constraints
  set_mode func
  puts "Modes: func and shift, scenes [join [lmap scene [get_scenes] { get_name $scene }] {, }]"
}
