# Scan enable buffer tree

# The repairs leave scan_en alone, because both modes hold it by case
# analysis, and the buffers that timing-driven placement gave it were
# sized for cells that have moved since. The tree is therefore built
# anew here, on the final global placement, with a bounded fanout at
# every buffer.
set block [ord::get_db_block]
set db [ord::get_db]
set ::scan_enable_fanout [dict create leaf 24 branch 12]
set ::scan_enable_masters [dict create leaf BUFx4_ASAP7_75t_L branch BUFx8_ASAP7_75t_L root BUFx12f_ASAP7_75t_L]

proc centre_of { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split {x y item} entries in halves across their longer side until
# each group is small enough
proc split_groups { entries limit } {
  if { [llength $entries] <= $limit } {
    return [list $entries]
  }
  set xs [lmap entry $entries { lindex $entry 0 }]
  set ys [lmap entry $entries { lindex $entry 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $entries]

  # Cut at a multiple of the limit, so that the groups come out full
  set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
  set cut [expr {(($groups + 1) / 2) * $limit}]
  if { $cut >= [llength $sorted] } {
    set cut [expr {[llength $sorted] / 2}]
  }
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [split_groups [lrange $sorted $cut end] $limit]]
}

# Put a buffer at the centre of each group, driving the group's input pins
proc buffer_groups { groups level master_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set entries {}
  set index 0
  foreach group $groups {
    set x 0
    set y 0
    foreach entry $group {
      incr x [lindex $entry 0]
      incr y [lindex $entry 1]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set name scan_enable_${level}_$index
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    foreach entry $group {
      if { [lindex $entry 2] != "NULL" } {
        [lindex $entry 2] connect $net
      }
    }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend entries [list $x $y [$buffer findITerm A]]
    incr index
  }
  return $entries
}

# Collect the pins that scan_en reaches through buffers and inverters
set port_net [[$block findBTerm scan_en] getNet]
if { $port_net == "NULL" } {
  error "scan_en has no net"
}
set sinks {}
set repeaters {}
set pending [list [list $port_net 0]]
while { [llength $pending] > 0 } {
  set pending [lassign $pending item]
  lassign $item net inverted
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|HB|CKINV)} $master] } {
      lappend repeaters $inst
      set flip [regexp {^(INV|CKINV)} $master]
      lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverted ^ $flip}]]
    } else {
      if { $inverted } {
        error "[$inst getName]/[[$iterm getMTerm] getName] ($master) takes scan_en inverted"
      }
      lappend sinks $iterm
    }
  }
}

# Take the old buffers out
foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $repeaters {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if { $net != "NULL" } {
    odb::dbNet_destroy $net
  }
}

# Build the tree from the sinks up
set entries [lmap iterm $sinks { list {*}[centre_of [$iterm getInst]] $iterm }]
set groups [split_groups $entries [dict get $::scan_enable_fanout leaf]]
set entries [buffer_groups $groups leaf [dict get $::scan_enable_masters leaf]]
set levels [list [llength $entries]]
set level 1
while { [llength $entries] > [dict get $::scan_enable_fanout branch] } {
  set groups [split_groups $entries [dict get $::scan_enable_fanout branch]]
  set entries [buffer_groups $groups branch$level [dict get $::scan_enable_masters branch]]
  lappend levels [llength $entries]
  incr level
}

# Drive the top of the tree from a root buffer at the pin
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_master [[ord::get_db] findMaster [dict get $::scan_enable_masters root]]
set pin_x [expr {[$core xMin] + [$root_master getWidth]}]
set pin_y [expr {max([$core yMin], min([$pin_box yMin], [$core yMax]))}]
set root [lindex [buffer_groups [list [list [list $pin_x $pin_y NULL]]] root \
  [dict get $::scan_enable_masters root]] 0]
set root_inst [[lindex $root 2] getInst]
set root_net [[$root_inst findITerm Y] getNet]
foreach entry $entries {
  [lindex $entry 2] connect $root_net
}
[$root_inst findITerm A] connect $port_net
lappend levels 1

puts [format "Scan enable tree: %d pins, %d old repeaters removed, buffers by level %s" \
  [llength $sinks] [llength $repeaters] [join [lreverse $levels] { }]]
