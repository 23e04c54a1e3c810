# Scan chain stitching by location

set block [ord::get_db_block]
set chain_count 16

# Name the clock domain of a clock pin by tracing its net back to a
# divider gate or to the clk_core port, through buffers, inverters and
# other clock gates
proc clock_domain { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] == "clk_core" } {
        return clk_core
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
        break
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    switch -- [$inst getName] {
      u_clocks.u_gate_h.u_icg   { return clk_h }
      u_clocks.u_gate_dfi.u_icg { return clk_dfi }
    }
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Sort the scan flops into their domains
set domains [dict create clk_core {} clk_h {} clk_dfi {}]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set domain [clock_domain [$inst findITerm CLK]]
  if { ![dict exists $domains $domain] } {
    error "scan flop [$inst getName] has no known clock domain"
  }
  dict lappend domains $domain $inst
}

# Share the chains among the domains by flop count, at least one each
set total 0
dict for {domain flops} $domains {
  incr total [llength $flops]
}
set shares {}
set given 0
dict for {domain flops} $domains {
  set share [expr {max(1, int(round($chain_count * double([llength $flops]) / $total)))}]
  dict set shares $domain $share
  incr given $share
}
while { $given != $chain_count } {
  set largest ""
  set largest_length 0
  dict for {domain share} $shares {
    set length [expr {double([llength [dict get $domains $domain]]) / $share}]
    if { $given < $chain_count ? $length > $largest_length : ($share > 1 && ($largest == "" || $length < $largest_length)) } {
      set largest $domain
      set largest_length $length
    }
  }
  if { $given < $chain_count } {
    dict incr shares $largest
    incr given
  } else {
    dict incr shares $largest -1
    incr given -1
  }
}

proc location_x { inst } { return [lindex [$inst getLocation] 0] }
proc location_y { inst } { return [lindex [$inst getLocation] 1] }

# Cut each domain into vertical strips of equal count, and run a
# serpentine through each strip from bottom to top
set chains {}
dict for {domain flops} $domains {
  set share [dict get $shares $domain]
  set flops [lsort -command {apply {{a b} {expr {[location_x $a] - [location_x $b]}}}} $flops]
  set count [llength $flops]
  for { set strip 0 } { $strip < $share } { incr strip } {
    set first [expr {$strip * $count / $share}]
    set last [expr {($strip + 1) * $count / $share - 1}]
    set members [lsort -command {apply {{a b} {expr {[location_y $a] - [location_y $b]}}}} \
      [lrange $flops $first $last]]
    lappend chains [list $domain $members]
  }
}

# Remove a net that drives nothing any more, with its tie cell
proc drop_if_unloaded { net } {
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      return
    }
    set driver $iterm
  }
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  if { $driver != "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]] } {
    odb::dbInst_destroy [$driver getInst]
  }
  odb::dbNet_destroy $net
}

# Remove the cells that drove a scan output before stitching
proc clear_output { bterm } {
  set old [$bterm getNet]
  if { $old == "NULL" } {
    return
  }
  $bterm disconnect
  set driver [$old getFirstOutput]
  if { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    if { $input != "NULL" } {
      drop_if_unloaded $input
    }
  }
  drop_if_unloaded $old
}

# Drive a scan output from the end of its chain through an AND with
# scan_mode and a port buffer. The interface holds scan_out low in the
# functional mode, and the chain end is a functional flop.
proc drive_output { bterm index chain_end } {
  set block [ord::get_db_block]
  set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
  set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  clear_output $bterm

  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
  set gated [odb::dbNet_create $block scan_out_gated_$index]
  [$gate findITerm A] connect $chain_end
  [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
  [$gate findITerm Y] connect $gated

  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  set port_net [odb::dbNet_create $block scan_out_port_$index]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net

  # Start both cells at the pin's height just inside the core
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set y [expr {max([$core yMin], min([$pin_box yMin], [$core yMax] - [$gate_master getHeight]))}]
  set x [$core xMin]
  foreach inst [list $buffer $gate] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

if { [[$block findBTerm scan_mode] getNet] == "NULL" } {
  error "scan_mode has no net to gate the scan outputs with"
}

# Stitch scan_in[k], the chain, scan_out[k]
set index 0
foreach chain $chains {
  lassign $chain domain members
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if { $in_net == "NULL" } {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    [$block findBTerm "scan_in\[$index\]"] connect $in_net
  }
  set previous $in_net
  foreach inst $members {
    set scan_pin [$inst findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set out_net [[$inst findITerm QN] getNet]
    if { $out_net == "NULL" } {
      set out_net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $out_net
    }
    set previous $out_net
  }
  drive_output [$block findBTerm "scan_out\[$index\]"] $index $previous
  puts [format "Scan chain %2d: %-8s %5d flops" $index $domain [llength $members]]
  incr index
}

# Give scan_en a buffer tree of its own
source [file join [file dirname [info script]] scan_enable_tree.tcl]

# Keep every port buffer through the repairs
source [file join [file dirname [info script]] port_buffers.tcl]
keep_port_buffers

# Report slack by clock after the first placement
set clock_report_stage 3_3_place_gp
source [file join [file dirname [info script]] clock_slack.tcl]
