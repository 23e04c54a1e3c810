# Functional and shift modes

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
  set_propagated_clock [all_clocks]
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)

  # Leave the functional mode current, as the stage writes its constraints
  set_mode func
  puts "Modes: func and shift, scenes [join [lmap scene [get_scenes] { get_name $scene }] {, }]"
}
