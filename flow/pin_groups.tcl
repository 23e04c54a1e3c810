# Pin groups and their order along the edges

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
