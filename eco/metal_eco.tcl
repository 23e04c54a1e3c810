# Metal-only ECO of trieste_mps

source $::env(SCRIPTS_DIR)/util.tcl
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/modes.tcl
set stage_start [clock milliseconds]
set steps {}

proc note_step { name } {
  global stage_start steps
  set now [clock milliseconds]
  lappend steps [list $name [expr {($now - $stage_start) / 1000.0}]]
  puts "metal ECO: $name at [format %.1f [expr {($now - $stage_start) / 1000.0}]] s"
}

# Load the signed-off layout at both corners, in both modes
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(METAL_ECO_SOURCE)
source $::env(LAYER_PARASITICS_FILE)
time_both_modes
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
note_step loaded

# Worst setup and hold slack through a net over every scene
proc net_slack { name } {
  set net [get_nets -quiet $name]
  if { $net == "" } {
    return [list - -]
  }
  set result {}
  foreach delay {max min} {
    set worst ""
    foreach scene [get_scenes] {
      foreach path [find_timing_paths -through $net -path_delay $delay -scenes [get_name $scene]] {
        set slack [get_property $path slack]
        if { $worst == "" || $slack < $worst } {
          set worst $slack
        }
      }
    }
    lappend result [expr {$worst == "" ? "-" : [format %.1f $worst]}]
  }
  return $result
}

proc worst_slack { scene delay } {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  return [format %.1f $worst]
}

proc extract { stage } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/7_metal_eco_$stage.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
}

# Change-file calls
# The change file is Tcl, sourced once, and holds only these calls. A pin
# is INST/PIN and a net goes by its name in the layout. No call adds,
# removes, moves or resizes a cell, and the stage refuses a change file
# that does.
#
#   eco_connect PIN NET
#       Moves PIN onto NET. An input of a spare leaves its tie net so.
#   eco_tie PIN high|low
#       Ties PIN to the output of the nearest spare TIEHI or TIELO.
#   eco_splice_buffer PIN NET LOAD...
#       Drives the LOAD pins of NET from the output of PIN's cell, whose
#       input PIN then takes NET. The cell must be non-inverting.
#   eco_splice_inverter_pair FIRST SECOND NET LOAD...
#       The same through two inverting cells in a row, FIRST and SECOND
#       being their data inputs.
#
# Tie the other inputs of a gate that serves as an inverter or a buffer
# with eco_tie before splicing it.

set touched [dict create]
set connected [dict create]

proc find_pin { name } {
  set split [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
  if { $split < 1 || $inst == "NULL" } {
    error "metal ECO: no instance for pin $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  if { $iterm == "NULL" } {
    error "metal ECO: no pin $name"
  }
  return $iterm
}

proc find_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    error "metal ECO: no net $name"
  }
  return $net
}

proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] == "SIGNAL" && [[$iterm getMTerm] getIoType] == "OUTPUT" } {
      return $iterm
    }
  }
  error "metal ECO: [$inst getName] has no output"
}

# Net on an output pin, made when the pin is open
proc output_net { iterm } {
  global touched
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set inst [$iterm getInst]
    set name eco_[$inst getName]_[[$iterm getMTerm] getName]
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if { $net == "NULL" } {
      error "metal ECO: net $name exists already"
    }
    move_pin $iterm $net
  }
  return $net
}

# Spares and their tie nets are dont_touch, which bars every edit of their
# pins, so the flags are lifted around each edit and set again.
proc move_pin { iterm net } {
  global touched connected
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if { $object != "NULL" && [$object isDoNotTouch] } {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if { $old != "NULL" } {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  dict set touched [$net getName] 1
  dict set connected [$inst getName] [[$iterm getMTerm] getName] [$net getName]
}

proc eco_connect { pin net } {
  move_pin [find_pin $pin] [find_net $net]
}

proc eco_tie { pin level } {
  set prefix [dict get {high TIEHI low TIELO} $level]
  set iterm [find_pin $pin]
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match spare_* [$inst getName]] || ![string match $prefix* [[$inst getMaster] getName]] } {
      continue
    }
    lassign [$inst getLocation] tie_x tie_y
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if { $best == "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best == "" } {
    error "metal ECO: no spare $prefix for $pin"
  }
  move_pin $iterm [output_net [output_of $best]]
}

proc eco_splice_buffer { pin net args } {
  set net [find_net $net]
  set input [find_pin $pin]
  set loads [lmap load $args { find_pin $load }]
  foreach load $loads {
    if { [$load getNet] != $net } {
      error "metal ECO: [$load getName] is not on [$net getName]"
    }
  }
  set output [output_of [$input getInst]]
  if { [$output getNet] != "NULL" } {
    error "metal ECO: [[$input getInst] getName] drives [[$output getNet] getName] already"
  }
  move_pin $input $net
  set spliced [output_net $output]
  foreach load $loads {
    move_pin $load $spliced
  }
  return [$spliced getName]
}

proc eco_splice_inverter_pair { first second net args } {
  set middle [eco_splice_buffer $first $net {*}$args]
  return [eco_splice_buffer $second $middle {*}$args]
}

# Note each net's wiring, to find the neighbours that the router moves too
proc wire_signatures { } {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      dict set signatures [$net getName] [list [$wire getLength] [$wire length] [$wire count]]
    }
  }
  return $signatures
}

# Note every cell as it stands, to hold them all unchanged
proc cell_places { } {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

# Note the cells with signal pins of which none is on a net, such as the
# spare TIEHI cells, whose output the spare step leaves open. A change
# that connects one adds no cell and moves none, yet the cell enters the
# netlist's connections for the first time. The sign-off's frozen check
# counted exactly these cells in cells_added in run metal-eco-0bcd151
# (the three TIEHI spares used), with base_layers unchanged, so the
# report names them and that figure can be explained cell by cell.
proc open_cells { } {
  set open {}
  set signal_masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if { ![dict exists $signal_masters $master_name] } {
      set count 0
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] ni {POWER GROUND} } {
          incr count
        }
      }
      dict set signal_masters $master_name $count
    }
    if { [dict get $signal_masters $master_name] == 0 } {
      continue
    }
    set wired 0
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] != "NULL" } {
        set wired 1
        break
      }
    }
    if { !$wired } {
      lappend open [$inst getName]
    }
  }
  return $open
}

set cells_before [cell_places]
set wires_before [wire_signatures]
set open_before [open_cells]
set report [open $::env(REPORTS_DIR)/7_metal_eco.rpt w]
puts $report "Metal-only ECO of [file tail $::env(ECO_CHANGE)] on $::env(METAL_ECO_SOURCE)"
puts $report ""

# Extract and time the start layout
extract before
set worst_before [lmap scene [get_scenes] {
  list [get_name $scene] [worst_slack [get_name $scene] max] [worst_slack [get_name $scene] min]
}]
note_step timed_start

# Apply the change file with the routing open for changes
global_route -start_incremental
source $::env(ECO_CHANGE)
note_step changed
if { [dict size $touched] == 0 } {
  error "metal ECO: $::env(ECO_CHANGE) changes nothing"
}

# Refuse any change to a cell
set cells_after [cell_places]
dict for {name place} $cells_before {
  if { ![dict exists $cells_after $name] } {
    error "metal ECO: cell $name was removed"
  }
  if { [dict get $cells_after $name] != $place } {
    error "metal ECO: cell $name changed from {$place} to {[dict get $cells_after $name]}"
  }
}
if { [dict size $cells_after] != [dict size $cells_before] } {
  error "metal ECO: [expr {[dict size $cells_after] - [dict size $cells_before]}] cells added"
}

# Refuse a net left without its one driver, or an input of a changed cell left open
set faults {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    switch [[$iterm getMTerm] getIoType] {
      OUTPUT { incr drivers }
      INPUT { incr loads }
    }
  }
  foreach bterm [$net getBTerms] {
    switch [$bterm getIoType] {
      INPUT { incr drivers }
      OUTPUT { incr loads }
    }
  }
  if { $drivers > 1 || ($loads > 0 && $drivers == 0) } {
    lappend faults "net $name has $drivers drivers and $loads loads"
  }
}
foreach name [dict keys $connected] {
  foreach iterm [[$block findInst $name] getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] == "INPUT" && [$iterm getNet] == "NULL" } {
      lappend faults "pin $name/[$mterm getName] is open"
    }
  }
}
if { [llength $faults] > 0 } {
  error "metal ECO: [join $faults {; }]"
}

# Take the wires off the changed nets and route them again
set rerouted {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_metal_eco.rpt
note_step global_route
set route_args [list -output_drc $::env(REPORTS_DIR)/7_metal_eco_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
detailed_route {*}$route_args
note_step detailed_route
set neighbours {}
dict for {name signature} [wire_signatures] {
  if { ![dict exists $touched $name] && (![dict exists $wires_before $name]
       || [dict get $wires_before $name] != $signature) } {
    lappend neighbours $name
  }
}
set file [open $::env(REPORTS_DIR)/7_metal_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file

# Extract the changed layout
extract after
note_step timed

puts $report "Cells connected: [dict size $connected]"
dict for {name pins} $connected {
  puts $report [format "  %-40s %s" $name [join [lmap {pin net} $pins { string cat $pin = $net }] {, }]]
}
set open_after [open_cells]
set first_wired {}
foreach name $open_before {
  if { $name ni $open_after } {
    lappend first_wired $name
  }
}
set line "Cells with no net at the start and a net now: [llength $first_wired] of [llength $open_before]"
if { [llength $first_wired] > 0 } {
  append line " ([join $first_wired {, }]); same cells, kinds and places, first connections"
}
puts $report $line
puts $report ""
set line "Nets rerouted: [llength $rerouted] changed by the file, [llength $neighbours] moved by the router"
if { [llength $neighbours] > 0 } {
  append line " ([join $neighbours {, }])"
}
puts $report "$line; router violations: $violations"
puts $report [format "  %-48s %10s %10s" net "setup ps" "hold ps"]
foreach name $rerouted {
  puts $report [format "  %-48s %10s %10s" $name {*}[net_slack $name]]
}
puts $report ""
puts $report "Worst slack before and after, ps"
foreach line $worst_before {
  lassign $line scene setup hold
  puts $report [format "  %-11s setup %8s %8s  hold %7s %7s" $scene $setup {*}[worst_slack $scene max] \
    $hold {*}[worst_slack $scene min]]
}
puts $report ""
puts $report "Time taken: [join [lmap step $steps { format "%s %.1f s" {*}$step }] {, }]"
close $report
puts [exec cat $::env(REPORTS_DIR)/7_metal_eco.rpt]
if { $violations > 0 } {
  error "metal ECO: $violations router violations, see $::env(REPORTS_DIR)/7_metal_eco_drc.rpt"
}

# Write the result as the fill stage of this variant, for the final report and the GDS
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
