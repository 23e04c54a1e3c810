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
  dict set ::macro_sources [$buffer getName] [list $name $root_name [concat {*}[lmap net_name $candidates {
    list [list $net_name $x $y] [list $net_name driver]
  }]]]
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

# Hang the port registers that need hold buffers on early leaves. A region
# of 80 um (x plus y) shares one trunk buffer. The clock report allows 80 ps
# of skew at SS, about 48 ps at the fast corner where these moves are
# timed (the tree's delay at SS is about 1.65 times that at FF). Routing
# brings the early leaves further ahead, so no port register or memory is
# led more than 40 ps ahead of the latest other one of its clock.
source [file join [file dirname [info script]] port_leaves.tcl]
set ::port_trunk_buffer BUFx12f_ASAP7_75t_L
set ::port_trunk_span_um 80
set ::lead_spread_ps 40
hang_port_leaves $::env(HOLD_SLACK_MARGIN) $::lead_spread_ps

# Move each memory's clock buffer to the source that brings the memory's
# clock nearest the clock of the registers that feed it, or ahead of it by
# the memory's lead. The fixed climb
# above the nearest leaf put the read buffer's memories 17 ps after the
# clk_h mean at FF once the register gates had reshaped the tree, and their
# write data from mp_rd_data then took 2,900 hold buffers.
proc clock_arrival { inst pin_name } {
  set name [regsub -all {([][])} "[string map {\\ ""} [$inst getName]]/$pin_name" {\\\1}]
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    error "no pin $name in the timer"
  }
  with_output_to_variable text [list report_arrival -scene fast -digits 4 $pin]
  if { ![regexp {\((clk_\w+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late] } {
    error "no clock arrival at $name"
  }
  return [expr {($early + $late) / 2.0}]
}

# Worst hold slack of a memory's inputs at the fast corner in both modes,
# and the share of its inputs under the margin
proc macro_hold_slack { macro margin } {
  set name [string map {\\ ""} [$macro getName]]
  set pins [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input && name != clk"]
  set worst ""
  set missing [dict create]
  foreach scene {fast shift_fast} {
    foreach end [find_timing_paths -path_delay min -scenes $scene -to $pins -slack_max $margin \
                   -group_path_count [llength $pins] -endpoint_path_count 1] {
      set slack [get_property $end slack]
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
      dict set missing [get_full_name [get_property $end endpoint]] 1
    }
  }
  return [list [expr {$worst eq "" ? $margin : $worst}] [expr {double([dict size $missing]) / [llength $pins]}]]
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

# Sort the registers by the root of their tree
set root_registers {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" || [is_clock_gate $inst] } {
    continue
  }
  dict lappend root_registers [[tree_root [$clock_pin getNet]] getName] $inst
}

proc mean_arrival { insts } {
  set total 0.0
  foreach inst $insts {
    set total [expr {$total + [clock_arrival $inst CLK]}]
  }
  return [expr {$total / [llength $insts]}]
}

# Put a memory's clock buffer on a candidate: a net and a place, beside
# the memory's pin or beside the net's driver, where the buffer then
# drives the long wire itself
proc hang_macro_buffer { buffer candidate } {
  set block [ord::get_db_block]
  lassign $candidate net_name x y
  set net [$block findNet $net_name]
  if { $x eq "driver" } {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  $buffer setLocation $x $y
}

# Find the registers that drive a memory's inputs, through at most eight
# cells
proc macro_feeders { macro } {
  set found {}
  set pending {}
  set seen {}
  foreach iterm [$macro getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getMTerm] getName] ne "clk" } {
      lappend pending [list [$iterm getNet] 0]
    }
  }
  while { [llength $pending] > 0 } {
    set pending [lassign $pending item]
    lassign $item net depth
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set inst [$driver getInst]
    if { [$inst findITerm CLK] != "NULL" && ![is_clock_gate $inst] } {
      dict set found [$inst getName] $inst
      continue
    }
    if { $depth >= 8 || [[$inst getMaster] isBlock] } {
      continue
    }
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] != "NULL" } {
        lappend pending [list [$input getNet] [expr {$depth + 1}]]
      }
    }
  }
  return [dict values $found]
}

# Distance of a memory's clock from its target, with the shift of its own
# clock's mean, and a penalty where it runs too far ahead of another memory
# of its clock
proc macro_cost { macro target clock_registers clock_mean neighbours } {
  set arrival [clock_arrival $macro clk]
  set cost [expr {abs($arrival - $target) + abs([mean_arrival $clock_registers] - $clock_mean)}]
  foreach other $neighbours {
    if { [clock_arrival $other clk] - $arrival > $::lead_spread_ps } {
      set cost [expr {$cost + 1000}]
    }
  }
  return $cost
}

# The trunk from the clk_core pin to the divider gates at the centre
set trunk_nets {}
set net [[[$block findInst [lindex $::divider_gates 0]] findITerm CLK] getNet]
while { [set driver [$net getFirstOutput]] != "NULL" && [is_tree_repeater [$driver getInst]] } {
  set net [[[$driver getInst] findITerm A] getNet]
  lappend trunk_nets [$net getName]
}

# Time each memory on every candidate, one memory at a time, at the fast
# corner. A memory with more than a tenth of its inputs under the hold
# margin is led ahead of the mean clock of the registers that feed it by
# what clears its worst input: its clock must come earlier by the
# shortfall over 1.05, the late derate of its own clock path. The read
# buffer's memories take their write data from mp_rd_data with no logic
# between, and the memories' hold time of 50 ps outweighs the flop's clock
# to output. Another memory keeps the candidate nearest its feeders' mean,
# and repair pads its few short inputs. Both count as well how far the
# move shifts the mean of the memory's own clock, and no candidate may
# bring a memory more than lead_spread_ps ahead of the latest other memory
# of its clock. A long wire on a net high in the tree delays every
# register below it, so the clock's root net is left out: on release 1.2's
# layout a buffer there made clk_h 9 ps later and, once routed, the read
# buffer's memories 70 ps early at SS. The clk_core trunk is left out too:
# a queue memory hung from it at the trunk's driver was 21 ps ahead of the
# next memory at the fast corner before routing and 78 ps after.
dict for {buffer_name entry} $::macro_sources {
  lassign $entry macro_name root_name candidates
  if { ![dict exists $root_registers $root_name] } {
    error "no register below $root_name, the clock of $macro_name"
  }
  set buffer [$block findInst $buffer_name]
  set macro [$block findInst $macro_name]
  set feeders [macro_feeders $macro]
  if { [llength $feeders] == 0 } {
    set feeders [dict get $root_registers $root_name]
  }
  set feeder_mean [mean_arrival $feeders]
  set clock_mean [mean_arrival [dict get $root_registers $root_name]]
  set first_net [[[$buffer findITerm A] getNet] getName]
  set first_arrival [clock_arrival $macro clk]
  lassign [macro_hold_slack $macro $::env(HOLD_SLACK_MARGIN)] worst share
  set shortfall [expr {$::env(HOLD_SLACK_MARGIN) - $worst}]
  set target [expr {$shortfall > 0 && $share > 0.1 ? $first_arrival - $shortfall / 1.05 : $feeder_mean}]
  set neighbours {}
  foreach other $::macro_clocks {
    if { [lindex $other 1] eq $root_name && [lindex $other 0] ne $macro_name } {
      lappend neighbours [$block findInst [lindex $other 0]]
    }
  }
  set best [list [list $first_net {*}[$buffer getLocation]] \
    [macro_cost $macro $target [dict get $root_registers $root_name] $clock_mean $neighbours]]
  foreach candidate $candidates {
    if { [lindex $candidate 0] eq $root_name || [lindex $candidate 0] in $trunk_nets } {
      continue
    }
    hang_macro_buffer $buffer $candidate
    estimate_parasitics -placement
    set cost [macro_cost $macro $target [dict get $root_registers $root_name] $clock_mean $neighbours]
    if { $cost < [lindex $best 1] } {
      set best [list $candidate $cost]
    }
  }
  lassign $best candidate cost
  hang_macro_buffer $buffer $candidate
  estimate_parasitics -placement
  puts [format "Clock tree: %s on %s%s, clock %.1f ps at the fast corner against its feeders' mean %.1f ps and a target of %.1f ps (%.1f ps on %s)" \
    $macro_name [lindex $candidate 0] [expr {[lindex $candidate 1] eq "driver" ? " at its driver" : ""}] \
    [clock_arrival $macro clk] $feeder_mean $target $first_arrival $first_net]
}

# Order the scan chains by clock leaf, then estimate the new links
source [file join [file dirname [info script]] scan_restitch.tcl]
estimate_parasitics -placement

# Class the hold ends before repair
source [file join [file dirname [info script]] hold_classes.tcl]
report_hold_classes 4_cts

# Repair setup, shrink the cells whose paths keep the grade's margin, then
# repair slew and hold behind the smaller cells. The margin is the one that
# the spare reach rests on at 900 MHz, and the picker loop's at 1000 MHz.
repair_timing_helper -setup
source [file join [file dirname [info script]] area_recovery.tcl]
recover_area [dict get {900 75 1000 40} $::env(GRADE)]
repair_design_helper
repair_timing_helper -hold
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
