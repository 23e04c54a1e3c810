# Scan chain order by clock leaf

# The chains were stitched by location before the tree existed, so
# neighbours in a chain often hang from different leaves. The shift path
# from QN to the next SI has no logic, and the skew between leaves then
# took most of the hold buffers. Each chain keeps its flops and its ends,
# and its flops are regrouped so that those of one leaf follow each other.

set block [ord::get_db_block]

# Find the clock tree and the leaf of a flop's clock pin. The leaf of a
# flop behind a register clock gate is the gate's output net, whether its
# flops hang straight from the gate or from the one level of buffers below
# it; the leaf of another flop is its own clock net. The tree is found by
# climbing through the tree's buffers and inverters and through register
# gates to the clk_core port or a divider gate.
proc clock_leaf { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return [list "" "" 0]
  }
  set leaf [$net getName]
  set gated 0
  for { set depth 0 } { $net != "NULL" && $depth < 128 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] == "clk_core" } {
        return [list clk_core $leaf $gated]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    switch -- [$inst getName] {
      u_clocks.u_gate_h.u_icg   { return [list clk_h $leaf $gated] }
      u_clocks.u_gate_dfi.u_icg { return [list clk_dfi $leaf $gated] }
    }
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      # The lowest register gate above the flop names its leaf
      if { !$gated } {
        set leaf [[[$inst findITerm GCLK] getNet] getName]
        set gated 1
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $leaf $gated]
}

# Mean clock arrival of a leaf's flops, from the timer
proc leaf_arrival { flops } {
  set total 0.0
  foreach inst $flops {
    # Escape the brackets of a name once, whether the database holds them escaped or not
    set name [regsub -all {([][])} "[string map {\\ ""} [$inst getName]]/CLK" {\\\1}]
    set pin [get_pins -quiet $name]
    if { [llength $pin] != 1 } {
      error "no clock pin $name in the timer"
    }
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] } {
      error "no clock arrival at $name"
    }
    set total [expr {$total + $arrival}]
  }
  return [expr {$total / [llength $flops]}]
}

# Length of a chain from flop to flop, x plus y, in database units
proc chain_length { flops } {
  set length 0
  set previous ""
  foreach inst $flops {
    lassign [$inst getLocation] x y
    if { $previous ne "" } {
      incr length [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
  }
  return $length
}

# Find a load on the given pin behind a net, through buffers that repair
# may have put on the chain
proc load_behind { net pin_name { inst_name "" } } {
  set nets [list $net]
  for { set index 0 } { $index < [llength $nets] && $index < 64 } { incr index } {
    foreach iterm [[lindex $nets $index] getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      if { [[$iterm getMTerm] getName] == $pin_name
           && ($inst_name eq "" || [[$iterm getInst] getName] eq $inst_name) } {
        return $iterm
      }
      set master [[[$iterm getInst] getMaster] getName]
      if { [regexp {^(BUF|HB)} $master] } {
        set output [[$iterm getInst] findITerm Y]
        if { [$output getNet] != "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return "NULL"
}

# Remove buffers left driving nothing, and their nets
proc drop_idle_buffers { names } {
  set block [ord::get_db_block]
  set dropped 0
  foreach name $names {
    set buffer [$block findInst $name]
    if { $buffer == "NULL" } {
      continue
    }
    set output [[$buffer findITerm Y] getNet]
    if { $output != "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0 } {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr dropped
    }
  }
  return $dropped
}

set chain_index 0
set boundaries_before 0
set boundaries_after 0
set length_before 0
set length_met 0
set length_after 0
while { [set in_term [$block findBTerm "scan_in\[$chain_index\]"]] != "NULL" } {
  # Walk the chain from its input to the scan_mode gate
  set members {}
  set net [$in_term getNet]
  while { [set scan_pin [load_behind $net SI]] != "NULL" } {
    set inst [$scan_pin getInst]
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
    if { [llength $members] > 100000 } {
      error "scan chain $chain_index does not end"
    }
  }
  set end_gate [$block findInst scan_out_gate_$chain_index]
  if { $end_gate == "NULL" || [load_behind $net A scan_out_gate_$chain_index] == "NULL" } {
    error "scan chain $chain_index does not end at scan_out_gate_$chain_index"
  }

  # Group the flops by leaf, leaves in the order the chain first meets them.
  # A chain stays within one clock tree, through its gated and ungated leaves.
  set leaves [dict create]
  set trees [dict create]
  set gated_leaves [dict create]
  set previous_leaf ""
  foreach inst $members {
    lassign [clock_leaf [$inst findITerm CLK]] tree leaf gated
    dict incr trees [expr {$tree eq "" ? "unknown" : $tree}]
    if { $gated } {
      dict set gated_leaves $leaf 1
    }
    dict lappend leaves $leaf $inst
    if { $previous_leaf ne "" && $leaf ne $previous_leaf } {
      incr boundaries_before
    }
    set previous_leaf $leaf
  }
  if { [dict size $trees] != 1 || [dict exists $trees unknown] } {
    error "scan chain $chain_index mixes clock trees: $trees"
  }
  set chain_tree [lindex [dict keys $trees] 0]

  # With SCAN_LEAF_ORDER = arrival the leaves follow each other from the
  # latest clock arrival to the earliest, so that no flop of the chain is
  # clocked later than the one that feeds it; with met, in the order the
  # chain first meets them
  set leaf_order [dict keys $leaves]
  if { $::env(SCAN_LEAF_ORDER) ni {met arrival} } {
    error "SCAN_LEAF_ORDER is $::env(SCAN_LEAF_ORDER), not met or arrival"
  }
  if { $::env(SCAN_LEAF_ORDER) eq "arrival" } {
    set timed {}
    dict for {leaf flops} $leaves {
      lappend timed [list $leaf [leaf_arrival $flops]]
    }
    set leaf_order [lmap entry [lsort -real -decreasing -index 1 $timed] { lindex $entry 0 }]
  }
  set order {}
  foreach leaf $leaf_order {
    lappend order {*}[dict get $leaves $leaf]
  }
  incr length_before [chain_length $members]
  incr length_met [chain_length [concat {*}[dict values $leaves]]]
  incr length_after [chain_length $order]
  incr boundaries_after [expr {[dict size $leaves] - 1}]

  # Note the buffers on the old links
  set link_buffers {}
  foreach inst [concat $members [list $end_gate]] {
    set pin [expr {$inst == $end_gate ? "A" : "SI"}]
    set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
    while { $driver != "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] } {
      lappend link_buffers [[$driver getInst] getName]
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
  }

  # Connect each SI to the QN before it in the new order, the first to
  # the scan input's own link
  set previous [[[lindex $members 0] findITerm SI] getNet]
  foreach inst $order {
    set scan_pin [$inst findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set gate_input [$end_gate findITerm A]
  $gate_input disconnect
  $gate_input connect $previous
  set dropped 0
  for { set round 0 } { $round < 8 } { incr round } {
    set count [drop_idle_buffers $link_buffers]
    if { $count == 0 } {
      break
    }
    incr dropped $count
  }
  puts [format "Scan chain %2d: %-8s %5d flops on %3d leaves (%d behind register gates), %d link buffers dropped" \
    $chain_index $chain_tree [llength $order] [dict size $leaves] [dict size $gated_leaves] $dropped]
  incr chain_index
}
puts "Scan chains: leaf changes along the chains from $boundaries_before to $boundaries_after"
set dbu [$block getDbUnitsPerMicron]
puts [format "Scan chains: flop to flop %.0f um as stitched, %.0f um by leaves in the order met, %.0f um as ordered (%s)" \
  [expr {double($length_before) / $dbu}] [expr {double($length_met) / $dbu}] [expr {double($length_after) / $dbu}] \
  $::env(SCAN_LEAF_ORDER)]
