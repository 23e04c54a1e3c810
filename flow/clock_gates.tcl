# Register clock gates: placement beside their flops, and their branches

# A register clock gate is an integrated clock gate other than the two
# divider gates, which keep their fixed place at the end of the trunk.
set ::divider_gates {u_clocks.u_gate_h.u_icg u_clocks.u_gate_dfi.u_icg}

proc is_clock_gate { inst } {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_register_gate { inst } {
  return [expr {[is_clock_gate $inst] && [lsearch -exact $::divider_gates [$inst getName]] < 0}]
}

proc is_tree_repeater { inst } {
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]
}

proc register_gates { } {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [is_register_gate $inst] } {
      lappend gates $inst
    }
  }
  return $gates
}

# Clock pins below a gate, through the tree's buffers and inverters, as
# {iterm levels}, where levels counts the repeaters between the gate and
# the pin
proc gate_sinks { gate } {
  set sinks {}
  set net [[$gate findITerm GCLK] getNet]
  if { $net == "NULL" } {
    return $sinks
  }
  set pending [list [list $net 0]]
  set seen [dict create [$net getName] 1]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending item]
    lassign $item net levels
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_tree_repeater $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL"
               && ![dict exists $seen [[$output getNet] getName]] } {
            dict set seen [[$output getNet] getName] 1
            lappend pending [list [$output getNet] [expr {$levels + 1}]]
          }
        }
      } else {
        lappend sinks [list $iterm $levels]
      }
    }
  }
  return $sinks
}

proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Move each register gate to the centroid of the flops it clocks, on the
# nearest row, for the detailed placer to legalize. Global placement pulls
# a gate between its enable logic and its flops, and the wire from the gate
# to its flops is the part that the tree cannot balance.
proc place_gates_at_sinks { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set moved 0
  set total_move 0.0
  set largest_move 0.0
  set largest_span 0.0
  set largest_span_gate ""
  set flops 0
  foreach gate [register_gates] {
    set sinks [gate_sinks $gate]
    if { [llength $sinks] == 0 } {
      continue
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
      lassign [inst_centre [[lindex $sink 0] getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    incr flops [llength $sinks]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    if { $span > $largest_span } {
      set largest_span $span
      set largest_span_gate [$gate getName]
    }
    lassign [inst_centre $gate] old_x old_y
    set master [$gate getMaster]
    set new_x [expr {int(round(($x - [$master getWidth] / 2.0 - [$core xMin]) / $site_width)) * $site_width + [$core xMin]}]
    set new_y [expr {int(round(($y - [$master getHeight] / 2.0 - [$core yMin]) / $row_height)) * $row_height + [$core yMin]}]
    set new_x [expr {max([$core xMin], min($new_x, [$core xMax] - [$master getWidth]))}]
    set new_y [expr {max([$core yMin], min($new_y, [$core yMax] - [$master getHeight]))}]
    $gate setLocation $new_x $new_y
    set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / $dbu}]
    set total_move [expr {$total_move + $distance}]
    set largest_move [expr {max($largest_move, $distance)}]
    incr moved
  }
  if { $moved == 0 } {
    puts "Clock gates: no register clock gate"
    return
  }
  puts [format "Clock gates: %d register gates with %d flops moved to the centroid of their flops, %.1f um on the mean, at most %.1f um" \
    $moved $flops [expr {$total_move / $moved}] $largest_move]
  puts [format "Clock gates: widest spread of a gate's flops %.1f um (x plus y), %s" $largest_span $largest_span_gate]
}

# Count the repeater levels below every register gate once the tree is
# built. The plan allows one level; a gate whose flops need more was not
# split or cloned.
proc report_gate_levels { { limit 1 } } {
  set by_levels [dict create]
  set over {}
  set gates 0
  set flops 0
  foreach gate [register_gates] {
    set deepest 0
    set sinks [gate_sinks $gate]
    foreach sink $sinks {
      set deepest [expr {max($deepest, [lindex $sink 1])}]
    }
    incr gates
    incr flops [llength $sinks]
    dict incr by_levels $deepest
    if { $deepest > $limit } {
      lappend over "[$gate getName] ($deepest levels, [llength $sinks] flops)"
    }
  }
  set counts {}
  foreach levels [lsort -integer [dict keys $by_levels]] {
    lappend counts "[dict get $by_levels $levels] with $levels"
  }
  puts "Clock gates: $gates register gates with $flops flops; repeater levels below a gate: [join $counts {, }]"
  if { [llength $over] > 0 } {
    puts "Clock gates: [llength $over] gates have more than $limit level below them, such as [join [lrange $over 0 4] {, }]"
  }
  return [llength $over]
}

# Split the flops of a gate in halves across their longer side until each
# part spans at most the given distance, x plus y, in database units, and
# holds at most the given number of flops. Entries are {x y iterm}.
proc split_by_span { entries limit most } {
  set xs [lmap entry $entries { lindex $entry 0 }]
  set ys [lmap entry $entries { lindex $entry 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if { ($width + $height <= $limit && [llength $entries] <= $most) || [llength $entries] < 2 } {
    return [list $entries]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $entries]
  set cut [expr {[llength $sorted] / 2}]
  return [concat [split_by_span [lrange $sorted 0 [expr {$cut - 1}]] $limit $most] \
    [split_by_span [lrange $sorted $cut end] $limit $most]]
}

# Give a gate whose flops spread wider than GATE_SPLIT_SPAN_UM, or number
# more than GATE_SPLIT_FLOPS, a copy for each part, with the same clock,
# enable and test enable, placed at the centroid of its part, so that the
# tree needs at most one level of buffers below each gate.
proc split_spread_gates { limit_um most } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set limit [expr {$limit_um * $dbu}]
  set split 0
  set copies 0
  foreach gate [register_gates] {
    set entries {}
    foreach sink [gate_sinks $gate] {
      if { [lindex $sink 1] > 0 } {
        # Buffers below a gate before the tree: leave the gate whole
        set entries {}
        break
      }
      lappend entries [list {*}[inst_centre [[lindex $sink 0] getInst]] [lindex $sink 0]]
    }
    if { [llength $entries] < 2 } {
      continue
    }
    set parts [split_by_span $entries $limit $most]
    if { [llength $parts] < 2 } {
      continue
    }
    incr split
    set master [$gate getMaster]
    set index 0
    foreach part $parts {
      if { $index == 0 } {
        set copy $gate
      } else {
        set copy [odb::dbInst_create $block $master "[$gate getName]_split$index"]
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_split$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach entry $part {
          set iterm [lindex $entry 2]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      set x [expr {[tcl::mathop::+ {*}[lmap entry $part { lindex $entry 0 }]] / [llength $part]}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $part { lindex $entry 1 }]] / [llength $part]}]
      set new_x [expr {int(round(($x - [$master getWidth] / 2.0 - [$core xMin]) / $site_width)) * $site_width + [$core xMin]}]
      set new_y [expr {int(round(($y - [$master getHeight] / 2.0 - [$core yMin]) / $row_height)) * $row_height + [$core yMin]}]
      $copy setLocation [expr {max([$core xMin], min($new_x, [$core xMax] - [$master getWidth]))}] \
        [expr {max([$core yMin], min($new_y, [$core yMax] - [$master getHeight]))}]
      $copy setPlacementStatus PLACED
      incr index
    }
  }
  puts [format "Clock gates: %d gates with flops spread over more than %s um or more than %d flops split, %d copies added" \
    $split $limit_um $most $copies]
  return $copies
}
