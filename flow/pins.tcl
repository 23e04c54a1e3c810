# Pin placement by interface and edge

source [file join [file dirname [info script]] macro_plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]

proc bits { name first last } {
  set names {}
  for { set i $first } { $i <= $last } { incr i } {
    lappend names "$name\[$i\]"
  }
  return $names
}

proc ports { args } {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

proc span { edge range } {
  lassign $range left right
  return [format "%s:%.3f-%.3f" $edge $left $right]
}

# Constrain a group of pins to a stretch of an edge, and note the group so
# that its pins can be put in their order once placed
set ::pin_groups {}
proc pin_group { region names { ordered 0 } } {
  lappend ::pin_groups [list [lindex [split $region :] 0] $names]
  if { $ordered } {
    set_io_pin_constraint -region $region -group -order -pin_names $names
  } else {
    set_io_pin_constraint -region $region -pin_names $names
  }
}

# Read the order of the pins along each edge, as flow/pin_order.txt holds
# it for release 1.1's layout
proc read_pin_order { path } {
  set order [dict create]
  set file [open $path]
  set rank 0
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*(#|$)} $line] } {
      continue
    }
    lassign $line edge name
    dict set order $name [list $edge [incr rank]]
  }
  close $file
  return $order
}

# Put the pins of each group in the reference order on the places that the
# pin placer chose for the group: the places are sorted along the edge and
# dealt out in that order, so every pin keeps its edge and its order on any
# die, and the group keeps the stretch that the placer found for it
proc order_pin_groups { order } {
  set block [ord::get_db_block]
  set moved 0
  foreach group $::pin_groups {
    lassign $group edge names
    set slots {}
    set pins {}
    foreach name $names {
      if { ![dict exists $order $name] } {
        error "pin $name has no place in the pin order"
      }
      lassign [dict get $order $name] reference_edge rank
      if { $reference_edge ne $edge } {
        error "pin $name stands on the $reference_edge edge in the pin order, its group on the $edge edge"
      }
      set bterm [$block findBTerm $name]
      set bpins [$bterm getBPins]
      if { [llength $bpins] != 1 } {
        error "pin $name has [llength $bpins] shapes after placement"
      }
      set box [lindex [[lindex $bpins 0] getBoxes] 0]
      set along [expr {$edge in {top bottom} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
      lappend slots [list $along [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend pins [list $rank $bterm]
    }
    set slots [lsort -integer -index 0 $slots]
    set pins [lsort -integer -index 0 $pins]
    foreach slot $slots pin $pins {
      set bterm [lindex $pin 1]
      set bpin [lindex [$bterm getBPins] 0]
      set box [lindex [$bpin getBoxes] 0]
      lassign $slot along layer x0 y0 x1 y1
      if { [$box xMin] == $x0 && [$box yMin] == $y0 && [$box getTechLayer] == $layer } {
        continue
      }
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
      $bpin setPlacementStatus PLACED
      incr moved
    }
  }
  puts "Pins: [llength $::pin_groups] groups put in the order of [file tail $::env(PIN_ORDER)], $moved pins moved to another place of their group"
}

set write_low  [macro_span u_write_buffer.u_sram_low.u_macro]
set write_high [macro_span u_write_buffer.u_sram_high.u_macro]
set read_low   [macro_span u_read_buffer.u_sram_low.u_macro]
set read_high  [macro_span u_read_buffer.u_sram_high.u_macro]
set centre_gap [list [lindex $write_high 1] [lindex $read_low 0]]

# Media data above the line buffer that holds each half
pin_group [span top $write_low]  [bits media_wrdata 0 255] 1
pin_group [span top $write_high] [bits media_wrdata 256 511] 1
pin_group [span top $read_low]   [bits media_rddata 0 255] 1
pin_group [span top $read_high]  [bits media_rddata 256 511] 1

# Media commands and controls in the north gap
pin_group [span top $centre_gap] [ports media_cmd_* media_wrdata_valid media_rddata_valid media_rddata_tag*]

# Host write beats under the write buffers, read return under the read buffers
pin_group [span bottom [list $core_x0 [lindex $centre_gap 0]]] [ports host_wdata*]
pin_group [span bottom [list [lindex $centre_gap 1] $core_x1]] [ports host_rdata*]
pin_group [span bottom $centre_gap] [ports host_cmd*]

# Clock and divider sync at the middle of the west edge
set middle_y [expr {$die_y1 / 2.0}]
place_pin -pin_name clk_core -layer M4 -location [list 0 $middle_y] -force_to_die_boundary
place_pin -pin_name div_sync -layer M4 -location [list 0 [expr {$middle_y - 1.0}]] -force_to_die_boundary

# Register bus above, resets and scan below
pin_group [span left [list [expr {$middle_y + 4.0}] $die_y1]] [ports axil_*]
pin_group [span left [list 0 [expr {$middle_y - 4.0}]]] [ports rst_* scan_*]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

# Keep the pin order of release 1.1 within every group
order_pin_groups [read_pin_order $::env(PIN_ORDER)]

# Fix every pin
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
