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

# Hang each memory clock pin on the leaf net of the nearest register of its clock
set leaves {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" } {
    continue
  }
  set net [$clock_pin getNet]
  dict lappend leaves [[clock_root $net] getName] [list $net {*}[centre [$inst getBBox]]]
}
foreach entry $::macro_clocks {
  lassign $entry name root_name
  set inst [$block findInst $name]
  lassign [centre [[$inst findITerm clk] getBBox]] pin_x pin_y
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
  [$inst findITerm clk] connect $best
  puts [format "Clock tree: %s on %s" $name [$best getName]]
}

# Time with the built tree: the constraints then count from the clock arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
