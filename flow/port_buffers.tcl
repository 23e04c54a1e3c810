# Port buffers

# Return the buffer between a port and the logic, or NULL if there is none
proc port_buffer { bterm } {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    return NULL
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 || [llength [$net getBTerms]] != 1 } {
    return NULL
  }
  set iterm [lindex $iterms 0]
  if { [$bterm getIoType] == "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal] } {
    return NULL
  }
  set inst [$iterm getInst]
  if { [string match BUF* [[$inst getMaster] getName]] } {
    return $inst
  }
  return NULL
}

# Put a buffer between a port and everything else on its net, beside the pin
proc add_port_buffer { bterm master } {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set label [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set name port_buffer_$label
  for { set copy 1 } { [$block findInst $name] != "NULL" } { incr copy } {
    set name port_buffer_${label}_$copy
  }
  set buffer [odb::dbInst_create $block $master $name]
  set inner [odb::dbNet_create $block ${name}_net]
  if { [$bterm getIoType] == "INPUT" } {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }

  # Start it at the pin, inside the core, for the legalizer to settle
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$pin_box xMin], [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min([$pin_box yMin], [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Give every port that switches a buffer of its own, and keep all port
# buffers out of the repairs, which otherwise take some of them out or
# rebuild the logic around them. Clock ports are left to the tree and
# unread inputs have nothing to drive.
proc keep_port_buffers { } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set kept 0
  set added {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $clock_ports } {
      continue
    }
    if { [llength [$net getITerms]] == 0 } {
      continue
    }
    set buffer [port_buffer $bterm]
    if { $buffer == "NULL" } {
      set buffer [add_port_buffer $bterm $master]
      lappend added [$bterm getName]
    } else {
      incr kept
    }
    $buffer setDoNotTouch 1
  }
  puts "Port buffers: $kept kept, [llength $added] added[expr {[llength $added] ? " ([join $added {, }])" : ""}]"
  return [llength $added]
}
