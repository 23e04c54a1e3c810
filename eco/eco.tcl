# Routed ECO of trieste_mps

source $::env(SCRIPTS_DIR)/util.tcl
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/modes.tcl
source $flow_dir/mode_pins.tcl
source $flow_dir/port_buffers.tcl

# Load the routed design at both corners, in both modes
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source $::env(LAYER_PARASITICS_FILE)
time_both_modes
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

# Return the worst slack of a scene over all path groups
proc worst_slack { delay scene } {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
    set slack [get_property $end slack]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Extract the routed wires and report where the design stands
proc extract_and_report { stage } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/7_${stage}.spef
  read_spef $::env(RESULTS_DIR)/7_${stage}.spef

  set report [open $::env(REPORTS_DIR)/7_eco_$stage.rpt w]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    set failing [find_timing_paths -path_delay min -scenes $name -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    puts $report [format "%-6s %-11s setup %8.1f ps  hold %7.1f ps  hold ends failing %d" $stage $name \
      [worst_slack max $name] [worst_slack min $name] [llength $failing]]
  }
  set held [free_mode_pins]
  set limits $::env(REPORTS_DIR)/7_eco_${stage}_limits.rpt
  report_check_types -max_slew -max_capacitance -violators > $limits
  hold_mode_pins $held
  set file [open $limits]
  set slew_failures [regexp -all {VIOLATED} [read $file]]
  close $file
  puts $report [format "%-6s pins over a slew or load limit, mode pins free: %d" $stage $slew_failures]
  close $report
  puts [exec cat $::env(REPORTS_DIR)/7_eco_$stage.rpt]
}

# Note each net's pins and each cell's master and place
proc net_pins { } {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
  return $pins
}

proc cell_places { } {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

extract_and_report before

# Free the rows and open the routing for changes
remove_fillers
set nets_before [net_pins]
set cells_before [cell_places]
global_route -start_incremental

# Repair slew and load with the mode pins free, as sign-off checks them
set held [free_mode_pins]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
hold_mode_pins $held

# Class the hold ends on the extracted design
source $flow_dir/hold_classes.tcl
report_hold_classes 7_eco

# Repair hold in both modes, then setup, without rebuilding logic, so
# that only new and resized cells change. HOLD_REPAIR_ARGS comes from the
# tool's make include and keeps hold repair to the ends under the margin,
# because the router's repair otherwise pads ends that meet it narrowly.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -verbose {*}$::env(HOLD_REPAIR_ARGS)
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
keep_port_buffers

# Legalize the new and resized cells around the others, held in place
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $cells_before $name]
       && [lindex [dict get $cells_before $name] 0] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed or moved
set nets_after [net_pins]
set cells_after [cell_places]
set touched [dict create]
dict for {name pins} $nets_after {
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] != $pins } {
    dict set touched $name 1
  }
}
dict for {name place} $cells_after {
  if { [dict exists $cells_before $name] && [dict get $cells_before $name] == $place } {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: [expr {[dict size $cells_after] - [dict size $cells_before]}] cells added, [dict size $touched] nets changed, $rerouted wires taken off"

# Route the changed nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
detailed_route {*}$route_args

# Fill the rows and tie every new cell to the supplies
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

extract_and_report after

# Write the result as the fill stage of this variant, for the final report and the GDS
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
