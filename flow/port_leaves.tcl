# Port register leaves

# Clock arrival of each register at the fast corner, midway between early
# and late, as {name {clock arrival}}; memories and clock gates are left out
proc fast_register_arrivals { } {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" || [is_clock_gate $inst] } {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    set pin [get_pins -quiet [regsub -all {([][])} "$name/CLK" {\\\1}]]
    if { [llength $pin] != 1 } {
      continue
    }
    with_output_to_variable text [list report_arrival -scene fast -digits 4 $pin]
    if { [regexp {\((clk_\w+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late] } {
      dict set found $name [list $clock [expr {($early + $late) / 2.0}]]
    }
  }
  return $found
}

# Mean arrival of each clock, and of all registers as the shift mode sees them
proc clock_means { arrivals } {
  set sums [dict create all 0.0]
  set counts [dict create all 0]
  dict for {name entry} $arrivals {
    lassign $entry clock arrival
    foreach key [list $clock all] {
      dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $arrival}]
      dict incr counts $key
    }
  }
  return [dict map {key sum} $sums { expr {$sum / [dict get $counts $key]} }]
}

# Registers whose data input takes an input port under the hold margin,
# with the worst slack in each mode, as {name {func shift}}
proc port_hold_ends { margin } {
  set ports [get_ports -filter "direction == input" {media_* host_* axil_*}]
  set found [dict create]
  foreach scene {fast shift_fast} {
    set paths [find_timing_paths -path_delay min -scenes $scene -from $ports -slack_max $margin \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $paths {
      set pin [get_full_name [get_property $end endpoint]]
      if { ![regexp {^(.*)/D$} $pin -> name] } {
        continue
      }
      if { ![dict exists $found $name] } {
        dict set found $name [list $margin $margin]
      }
      set index [expr {$scene eq "fast" ? 0 : 1}]
      dict set found $name [lreplace [dict get $found $name] $index $index \
        [expr {min([lindex [dict get $found $name] $index], [get_property $end slack])}]]
    }
  }
  return $found
}

# Nets from a register's clock net up to its tree's root, through the
# tree's repeaters; empty when a register gate lies between
proc tree_path { net } {
  set nets [list $net]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [is_register_gate $inst] } {
      return {}
    }
    if { ![is_tree_repeater $inst] } {
      break
    }
    set net [[$inst findITerm A] getNet]
    lappend nets $net
  }
  return $nets
}

proc snap_to_row { inst x y } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set master [$inst getMaster]
  set x [expr {int(round(($x - [$master getWidth] / 2.0 - [$core xMin]) / $site_width)) * $site_width + [$core xMin]}]
  set y [expr {int(round(($y - [$master getHeight] / 2.0 - [$core yMin]) / $row_height)) * $row_height + [$core yMin]}]
  $inst setLocation [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}] \
    [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setPlacementStatus PLACED
}

# Worst excess of a trunk's groups over their room in either mode, and the
# earliest of their arrivals. The means take the moved registers as they
# stand and the others as in base, so that a source that delays the rest of
# the tree gains nothing by it.
proc trunk_excess { groups arrivals base moved } {
  set combined [dict create]
  dict for {name entry} $base {
    if { [dict exists $moved $name] } {
      set entry [dict get $arrivals $name]
    }
    dict set combined $name $entry
  }
  set means [clock_means $combined]
  set worst ""
  set earliest ""
  foreach group $groups {
    set total 0.0
    foreach name [dict get $group names] {
      set total [expr {$total + [lindex [dict get $arrivals $name] 1]}]
    }
    set time [expr {$total / [llength [dict get $group names]]}]
    set excess [expr {max(1.05 * $time - 0.95 * [dict get $means [dict get $group clock]] - [dict get $group func_room],
                          1.05 * $time - 0.95 * [dict get $means all] - [dict get $group shift_room])}]
    set worst [expr {$worst eq "" ? $excess : max($worst, $excess)}]
    set earliest [expr {$earliest eq "" ? $time : min($earliest, $time)}]
  }
  return [list $worst $earliest]
}

# How far a source moves the mean of the registers that stay, on the
# trunk's clock or over all registers, whichever is more
proc others_drift { arrivals base moved clock } {
  set drift 0.0
  foreach key [list $clock all] {
    set now 0.0
    set before 0.0
    set count 0
    dict for {name entry} $base {
      if { [dict exists $moved $name] || ($key ne "all" && [lindex $entry 0] ne $key) } {
        continue
      }
      set now [expr {$now + [lindex [dict get $arrivals $name] 1]}]
      set before [expr {$before + [lindex $entry 1]}]
      incr count
    }
    set drift [expr {max($drift, abs($now - $before) / $count)}]
  }
  return $drift
}

# Latest register of a clock other than the given ones
proc latest_other { arrivals clock skip } {
  set latest ""
  dict for {name entry} $arrivals {
    lassign $entry other time
    if { $other ne $clock || [dict exists $skip $name] } {
      continue
    }
    set latest [expr {$latest eq "" ? $time : max($latest, $time)}]
  }
  return $latest
}

# Connect a trunk's leaves to its buffer and the buffer to a source net,
# beside its leaves, beside the net's driver or beside the load of the net
# nearest its leaves, or with no source each leaf to the net above its old
# leaf
proc hang_trunk { trunk candidate } {
  lassign $candidate source place
  set buffer [dict get $trunk buffer]
  set input [$buffer findITerm A]
  set output_net [[$buffer findITerm Y] getNet]
  $input disconnect
  foreach group [dict get $trunk groups] {
    set leaf_input [[dict get $group buffer] findITerm A]
    $leaf_input disconnect
    if { $source eq "" } {
      $leaf_input connect [lindex [dict get $group path] 0]
    } else {
      $leaf_input connect $output_net
    }
  }
  if { $source eq "" } {
    return
  }
  set net [[ord::get_db_block] findNet $source]
  $input connect $net
  lassign [dict get $trunk location] x y
  if { $place eq "driver" } {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
  } elseif { $place eq "load" } {
    set nearest ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] || [$iterm getInst] == $buffer } {
        continue
      }
      lassign [[$iterm getInst] getLocation] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if { $nearest eq "" || $distance < [lindex $nearest 0] } {
        set nearest [list $distance $load_x $load_y]
      }
    }
    lassign $nearest distance x y
  }
  $buffer setLocation $x $y
}

# Hang the port registers that need hold buffers on leaves of their own,
# one for the port registers of each old leaf, and drive the leaves of a
# region from a trunk buffer fed from higher in the tree, so that they are
# clocked ahead of the register that the port budgets count from. The
# budgets start at the register nearest the mean arrival of the clock in
# the functional mode and of all registers in the shift mode, with no
# reconvergence credit, so a register on an average leaf misses hold by
# the derates on the whole tree plus its hold time and the uncertainty,
# less the short path from the pin. Each trunk takes the source that
# clears the margin in both modes with the least lead, counting how far
# the move shifts the means, and no source that brings its registers more
# than spread ps before the latest other register of their clock at the
# fast corner.
proc hang_port_leaves { margin spread } {
  set block [ord::get_db_block]
  set ends [port_hold_ends $margin]
  if { [dict size $ends] == 0 } {
    puts "Port leaves: no port register under the hold margin"
    return
  }
  set start [fast_register_arrivals]
  set means [clock_means $start]

  # Group the registers by their old leaf
  set members [dict create]
  set skipped 0
  dict for {name slacks} $ends {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
    }
    if { $inst == "NULL" || ![dict exists $start $name] } {
      incr skipped
      continue
    }
    set path [tree_path [[$inst findITerm CLK] getNet]]
    if { [llength $path] < 2 } {
      incr skipped
      continue
    }
    dict lappend members [[lindex $path 0] getName] [list $inst $name {*}$slacks]
  }

  # Give each group a leaf buffer of its own beside its registers, and note
  # the room of each mode: how far 1.05 times its arrival less 0.95 times
  # the mean may grow before its worst end falls under the margin
  set groups {}
  set moved [dict create]
  set index 0
  dict for {leaf entries} $members {
    set leaf_net [$block findNet $leaf]
    set old_buffer [[$leaf_net getFirstOutput] getInst]
    set buffer [odb::dbInst_create $block [$old_buffer getMaster] clkbuf_port_$index]
    set net [odb::dbNet_create $block clknet_port_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set clock [lindex [dict get $start [lindex $entries 0 1]] 0]
    set xs {}
    set ys {}
    set arrival 0.0
    set func_slack $margin
    set shift_slack $margin
    foreach entry $entries {
      lassign $entry inst name func shift
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $net
      lassign [inst_centre $inst] x y
      lappend xs $x
      lappend ys $y
      set arrival [expr {$arrival + [lindex [dict get $start $name] 1]}]
      set func_slack [expr {min($func_slack, $func)}]
      set shift_slack [expr {min($shift_slack, $shift)}]
      dict set moved $name 1
    }
    set arrival [expr {$arrival / [llength $entries]}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    snap_to_row $buffer $x $y
    [$buffer findITerm A] connect [lindex [tree_path $leaf_net] 1]
    lappend groups [dict create buffer $buffer path [lrange [tree_path $leaf_net] 1 end] clock $clock \
      names [lmap entry $entries { lindex $entry 1 }] x $x y $y old_buffer $old_buffer \
      func_room [expr {1.05 * $arrival - 0.95 * [dict get $means $clock] + $func_slack - $margin}] \
      shift_room [expr {1.05 * $arrival - 0.95 * [dict get $means all] + $shift_slack - $margin}]]
    incr index
  }

  # One trunk for the groups of a clock within a region
  set dbu [$block getDbUnitsPerMicron]
  set trunk_master [[ord::get_db] findMaster $::port_trunk_buffer]
  set trunks {}
  foreach clock {clk_core clk_h clk_dfi} {
    set entries {}
    foreach group $groups {
      if { [dict get $group clock] eq $clock } {
        lappend entries [list [dict get $group x] [dict get $group y] $group]
      }
    }
    if { [llength $entries] == 0 } {
      continue
    }
    foreach part [split_by_span $entries [expr {$::port_trunk_span_um * $dbu}] 64] {
      set part_groups [lmap entry $part { lindex $entry 2 }]
      set buffer [odb::dbInst_create $block $trunk_master clkbuf_port_trunk_[llength $trunks]]
      set net [odb::dbNet_create $block clknet_port_trunk_[llength $trunks]]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      snap_to_row $buffer [expr {[tcl::mathop::+ {*}[lmap entry $part { lindex $entry 0 }]] / [llength $part]}] \
        [expr {[tcl::mathop::+ {*}[lmap entry $part { lindex $entry 1 }]] / [llength $part]}]
      set sources {}
      foreach group $part_groups {
        foreach net [lrange [dict get $group path] 1 end] {
          if { [lsearch -exact $sources [$net getName]] < 0 } {
            lappend sources [$net getName]
          }
        }
      }
      set candidates [list [list "" ""]]
      foreach source $sources {
        lappend candidates [list $source leaves] [list $source driver] [list $source load]
      }
      lappend trunks [dict create buffer $buffer clock $clock groups $part_groups candidates $candidates \
        source [list "" ""] location [$buffer getLocation]]
    }
  }
  puts [format "Port leaves: %d port registers under %s ps of hold on %d leaves under %d trunks, %d left where they hang" \
    [dict size $ends] $margin [llength $groups] [llength $trunks] $skipped]

  # Time each trunk on each source, one trunk at a time, the others as they
  # stand. Keep the source with the least lead that clears both modes, else
  # the one that comes nearest, each counting how far it moves the mean of
  # the registers that stay.
  for { set round 0 } { $round < 2 } { incr round } {
    set changed 0
    for { set index 0 } { $index < [llength $trunks] } { incr index } {
      set trunk [lindex $trunks $index]
      set clock [dict get $trunk clock]
      set best ""
      set base ""
      foreach source [dict get $trunk candidates] {
        hang_trunk $trunk $source
        estimate_parasitics -placement
        set arrivals [fast_register_arrivals]
        if { $base eq "" } {
          set base $arrivals
        }
        lassign [trunk_excess [dict get $trunk groups] $arrivals $base $moved] excess earliest
        set cost [expr {max($excess, 0.0) + [others_drift $arrivals $base $moved $clock]}]
        set fits [expr {$earliest >= [latest_other $arrivals $clock $moved] - $spread}]
        if { !$fits } {
          continue
        }
        if { $best eq "" || $cost < [lindex $best 2] - 0.5
             || ($cost < [lindex $best 2] + 0.5 && $excess > [lindex $best 1]) } {
          set best [list $source $excess $cost]
        }
      }
      if { $best eq "" } {
        set best [list [list "" ""] "" 0.0]
      }
      hang_trunk $trunk [lindex $best 0]
      if { [lindex $best 0] ne [dict get $trunk source] } {
        incr changed
      }
      dict set trunk source [lindex $best 0]
      dict set trunk excess [lindex $best 1]
      lset trunks $index $trunk
    }
    if { $changed == 0 } {
      break
    }
  }

  # Drop unused trunks and the old leaves left without a load
  foreach trunk $trunks {
    if { [lindex [dict get $trunk source] 0] eq "" } {
      set buffer [dict get $trunk buffer]
      set net [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  }
  foreach group $groups {
    set old_buffer [dict get $group old_buffer]
    set old_net [[$old_buffer findITerm Y] getNet]
    if { [llength [$old_net getITerms]] == 1 } {
      odb::dbInst_destroy $old_buffer
      odb::dbNet_destroy $old_net
    }
  }
  estimate_parasitics -placement
  set after [fast_register_arrivals]
  set final_means [clock_means $after]
  foreach clock {clk_core clk_h clk_dfi} {
    puts [format "Port leaves: %s mean %.1f ps at the fast corner, %.1f ps before" $clock \
      [dict get $final_means $clock] [dict get $means $clock]]
  }
  foreach trunk $trunks {
    set before 0.0
    set now 0.0
    set count 0
    foreach group [dict get $trunk groups] {
      foreach name [dict get $group names] {
        set before [expr {$before + [lindex [dict get $start $name] 1]}]
        set now [expr {$now + [lindex [dict get $after $name] 1]}]
        incr count
      }
    }
    lassign [dict get $trunk source] source place
    puts [format "Port leaves: %s %d registers on %d leaves%s, %.1f ps to %.1f ps at the fast corner, excess %s ps" \
      [dict get $trunk clock] $count [llength [dict get $trunk groups]] \
      [expr {$source eq "" ? " where they hung" : " from $source, buffer beside its $place"}] \
      [expr {$before / $count}] [expr {$now / $count}] \
      [expr {[dict get $trunk excess] eq "" ? "not timed" : [format %.1f [dict get $trunk excess]]}]]
  }
}
