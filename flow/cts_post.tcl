# After the clock tree

set block [ord::get_db_block]

# Follow a clock net up through the tree buffers to the net they hang from
proc clock_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return $net
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|INV|CKINV|CKBUF)} [[$inst getMaster] getName]] } {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

proc centre { box } {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Give each memory a clock buffer of its own beside its clock pin, fed
# from the net above the leaf of the nearest register of its clock. The
# clock pin has 25 fF and sits at the top corner of the macro, so on a
# shared leaf it lagged the registers by about 100 ps and hold repair
# padded every memory input.
set leaves {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" } {
    continue
  }
  set net [$clock_pin getNet]
  dict lappend leaves [[clock_root $net] getName] [list $net {*}[centre [$inst getBBox]]]
}

set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clearance [expr {int(1.5 * [$block getDbUnitsPerMicron])}]
foreach entry $::macro_clocks {
  lassign $entry name root_name
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm clk]
  lassign [centre [$clock_pin getBBox]] pin_x pin_y
  if { ![dict exists $leaves $root_name] } {
    error "no register hangs from $root_name, the clock of $name"
  }
  set best "NULL"
  set best_distance -1
  foreach leaf [dict get $leaves $root_name] {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }

  # Climb the tree from the leaf by the given number of buffers, and note
  # the nets above the leaves of the nearest registers as other sources
  set nearest [lsort -integer -index 1 [lmap leaf [dict get $leaves $root_name] {
    lassign $leaf net x y
    list $net [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  }]]
  set candidates {}
  foreach entry [lrange $nearest 0 2] {
    set net [lindex $entry 0]
    for { set level 0 } { $level < 8 } { incr level } {
      if { [lsearch -exact $candidates [$net getName]] < 0 } {
        lappend candidates [$net getName]
      }
      set driver [$net getFirstOutput]
      if { $driver == "NULL" || ![regexp {^(BUF|CKBUF)} [[[$driver getInst] getMaster] getName]] } {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  set source $best
  for { set level 0 } { $level < $::env(MACRO_CLOCK_LEVELS) } { incr level } {
    set driver [$source getFirstOutput]
    if { $driver == "NULL" || ![regexp {^(BUF|CKBUF)} [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set source [[[$driver getInst] findITerm A] getNet]
  }

  # Place the buffer in the channel beside the pin, clear of the keep-out
  set label [string map {. _} $name]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$label]
  set clock_net [odb::dbNet_create $block clknet_macro_$label]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $clock_net
  $clock_pin connect $clock_net
  set macro_box [$inst getBBox]
  if { $pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2 } {
    set x [expr {[$macro_box xMax] + $clearance}]
  } else {
    set x [expr {[$macro_box xMin] - $clearance - [$buffer_master getWidth]}]
  }
  set y [expr {$pin_y - 2 * $row_height}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set ::macro_sources [$buffer getName] [list $name $root_name $candidates]
  puts [format "Clock tree: %s on %s through %s" $name [$source getName] [$buffer getName]]
}

# Count the buffer levels that the tree put below each register clock gate
source [file join [file dirname [info script]] clock_gates.tcl]
report_gate_levels

# Time both modes with the built tree: the constraints then count from the
# clock arrival, and the shift mode gets its own hold repair
source [file join [file dirname [info script]] modes.tcl]
time_both_modes
estimate_parasitics -placement

# Move each memory's clock buffer to the source that brings the memory's
# clock nearest the mean arrival of its clock's registers. The fixed climb
# above the nearest leaf put the read buffer's memories 17 ps after the
# clk_h mean at FF once the register gates had reshaped the tree, and their
# write data from mp_rd_data then took 2,900 hold buffers.
proc clock_arrival { inst pin_name } {
  set name [regsub -all {([][])} "[string map {\\ ""} [$inst getName]]/$pin_name" {\\\1}]
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    error "no pin $name in the timer"
  }
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] } {
    error "no clock arrival at $name"
  }
  return $arrival
}

proc tree_root { net } {
  for { set depth 0 } { $depth < 128 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return $net
    }
    set inst [$driver getInst]
    if { [is_register_gate $inst] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [is_tree_repeater $inst] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return $net
    }
  }
  return $net
}

source [file join [file dirname [info script]] clock_gates.tcl]

# Mean arrival of the registers below each root
set arrivals {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" || [is_clock_gate $inst] } {
    continue
  }
  dict lappend arrivals [[tree_root [$clock_pin getNet]] getName] [clock_arrival $inst CLK]
}

# Time each memory on every candidate source, one candidate of each
# memory at a time. The clock's root net is a candidate too: on release
# 1.2's layout every net below it left the read buffer's memories 20 ps
# or more after the clk_h mean.
set rounds 0
set chosen {}
dict for {buffer_name entry} $::macro_sources {
  lassign $entry macro_name root_name candidates
  if { ![dict exists $arrivals $root_name] } {
    error "no register below $root_name, the clock of $macro_name"
  }
  set values [dict get $arrivals $root_name]
  dict set targets $buffer_name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set buffer [$block findInst $buffer_name]
  dict set firsts $buffer_name [list [[[$buffer findITerm A] getNet] getName] [clock_arrival [$block findInst $macro_name] clk]]
  set rounds [expr {max($rounds, [llength $candidates])}]
}
for { set round 0 } { $round < $rounds } { incr round } {
  dict for {buffer_name entry} $::macro_sources {
    set candidates [lindex $entry 2]
    if { $round < [llength $candidates] } {
      set input [[$block findInst $buffer_name] findITerm A]
      $input disconnect
      $input connect [$block findNet [lindex $candidates $round]]
    }
  }
  estimate_parasitics -placement
  dict for {buffer_name entry} $::macro_sources {
    lassign $entry macro_name root_name candidates
    if { $round >= [llength $candidates] } {
      continue
    }
    set arrival [clock_arrival [$block findInst $macro_name] clk]
    set gap [expr {abs($arrival - [dict get $targets $buffer_name])}]
    if { ![dict exists $chosen $buffer_name] || $gap < [lindex [dict get $chosen $buffer_name] 1] } {
      dict set chosen $buffer_name [list [lindex $candidates $round] $gap $arrival]
    }
  }
}

# Keep the source nearest the mean
dict for {buffer_name entry} $chosen {
  lassign $entry net_name gap arrival
  set input [[$block findInst $buffer_name] findITerm A]
  $input disconnect
  $input connect [$block findNet $net_name]
  lassign [dict get $firsts $buffer_name] first_net first_arrival
  puts [format "Clock tree: %s on %s, clock %.1f ps against the mean %.1f ps (%.1f ps on %s)" \
    [lindex [dict get $::macro_sources $buffer_name] 0] $net_name $arrival [dict get $targets $buffer_name] \
    $first_arrival $first_net]
}
estimate_parasitics -placement

# Order the scan chains by clock leaf, then estimate the new links
source [file join [file dirname [info script]] scan_restitch.tcl]
estimate_parasitics -placement

# Class the hold ends before repair
source [file join [file dirname [info script]] hold_classes.tcl]
report_hold_classes 4_cts

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and slack by clock
report_clock_latency -corner slow
report_clock_skew -corner slow
set clock_report_stage 4_1_cts
source [file join [file dirname [info script]] clock_slack.tcl]

# Power before routing, by cell group, at the slow corner with the default
# activity (inputs 0.1 transitions a clock, propagated through the logic and
# the clock gates), for comparing netlists at the same stage
report_power -corner slow > $::env(REPORTS_DIR)/4_1_cts_power.rpt
report_power -corner slow
