# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cells of one cluster, in their order along the row
set ::spare_kinds {
  inv   INVx2_ASAP7_75t_L   2
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  tielo TIELOx1_ASAP7_75t_L 1
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  ao22  AO22x1_ASAP7_75t_L  1
  buf   BUFx4_ASAP7_75t_L   1
  flop  SDFHx1_ASAP7_75t_L  1
  tiehi TIEHIx1_ASAP7_75t_L 1
}

set cluster_width 0
set cluster_height 0
foreach {kind master_name count} $::spare_kinds {
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    error "spare cell $master_name is not in the libraries"
  }
  incr cluster_width [expr {$count * [$master getWidth]}]
  set cluster_height [expr {max($cluster_height, [$master getHeight])}]
}

# Lay a lattice on the core whose cells keep every point within the
# reach of their centre
set reach [expr {round($::env(SPARE_REACH_UM) * $dbu)}]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil(double($core_width) / $reach))}]
set lattice_rows [expr {int(ceil(double($core_height) / $reach))}]
set pitch_x [expr {double($core_width) / $columns}]
set pitch_y [expr {double($core_height) / $lattice_rows}]

# Find the macros with their halos. The rows stop 1.08 um short of
# every macro, and a halo set on a macro adds to that.
set blocked {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set grow {0 0 0 0}
  if { $halo != "NULL" } {
    set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lappend blocked [list [expr {[$box xMin] - [lindex $grow 0]}] [expr {[$box yMin] - [lindex $grow 1]}] \
    [expr {[$box xMax] + [lindex $grow 2]}] [expr {[$box yMax] + [lindex $grow 3]}]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Take the free spot in the rows nearest to each lattice point, within
# the point's own lattice cell
set clusters {}
set skipped {}
for { set row_index 0 } { $row_index < $lattice_rows } { incr row_index } {
  for { set column 0 } { $column < $columns } { incr column } {
    set name r${row_index}c$column
    set centre_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
    set centre_y [expr {[$core yMin] + ($row_index + 0.5) * $pitch_y}]
    set best ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      set sites [expr {([$box xMax] - [$box xMin] - $cluster_width) / $site_width}]
      if { $sites < 0 } {
        continue
      }
      set site [expr {max(0, min($sites, round(($centre_x - $cluster_width / 2.0 - [$box xMin]) / $site_width)))}]
      set x [expr {[$box xMin] + $site * $site_width}]
      set y [$box yMin]
      set dx [expr {abs($x + $cluster_width / 2.0 - $centre_x)}]
      set dy [expr {abs($y + $cluster_height / 2.0 - $centre_y)}]
      if { $dx > $pitch_x / 2 || $dy > $pitch_y / 2 || ($best != "" && $dx + $dy >= [lindex $best 0]) } {
        continue
      }
      set free 1
      foreach area $blocked {
        lassign $area left bottom right top
        if { $x < $right && $x + $cluster_width > $left && $y < $top && $y + $cluster_height > $bottom } {
          set free 0
        }
      }
      if { $free } {
        set best [list [expr {$dx + $dy}] $x $y $row]
      }
    }
    if { $best == "" } {
      lappend skipped $name
      continue
    }
    lappend clusters [list $name {*}[lrange $best 1 end]]
  }
}

# Hold the lattice to the plan's cluster count
if { [llength $clusters] != $::env(SPARE_CLUSTERS) } {
  error [format "the spare lattice (%d x %d at %.2f x %.2f um) gives %d clusters, the plan SPARE_CLUSTERS %s; set the plan for this outline" \
    $columns $lattice_rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] [llength $clusters] $::env(SPARE_CLUSTERS)]
}

# Find the register clock net of clk_core
set clock_net [[$block findBTerm clk_core] getNet]
set clock_sinks 0
if { $clock_net != "NULL" } {
  foreach iterm [$clock_net getITerms] {
    if { [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
      incr clock_sinks
    }
  }
}
if { $clock_sinks == 0 } {
  error "clk_core drives no scan flop before the tree"
}

# Create, tie and place every cluster
set spare_count 0
set spare_area 0
set kind_counts [dict create]
foreach cluster $clusters {
  lassign $cluster name x y row
  set low [odb::dbNet_create $block spare_${name}_low]
  set cells {}
  foreach {kind master_name count} $::spare_kinds {
    set master [$db findMaster $master_name]
    for { set index 0 } { $index < $count } { incr index } {
      set inst [odb::dbInst_create $block $master spare_${name}_${kind}_$index]
      lappend cells [list $kind $inst]
      dict incr kind_counts $master_name
      incr spare_count
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
    }
  }

  # Tie the inputs low, put the flop on the clock, leave outputs open
  foreach entry $cells {
    lassign $entry kind inst
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if { $kind == "tielo" && [$iterm isOutputSignal] } {
        $iterm connect $low
      } elseif { $kind == "flop" && $pin == "CLK" } {
        $iterm connect $clock_net
      } elseif { [$iterm isInputSignal] } {
        $iterm connect $low
      }
    }
  }

  # Keep the gates, ties and tie nets through every repair. The flop
  # stays free, since the tree builder must move its clock pin to a leaf.
  $low setDoNotTouch 1
  foreach entry $cells {
    lassign $entry kind inst
    if { $kind != "flop" } {
      $inst setDoNotTouch 1
    }
  }

  # Start the cells side by side in the row, for the legalizer to settle
  foreach entry $cells {
    set inst [lindex $entry 1]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

# Count the units' cells within each lattice cell
set unit_cells [dict create]
set cell_count 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![string match CORE* [$master getType]]
       || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} } {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  if { ![regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit] } {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $pitch_x))}]
  set row_index [expr {min($lattice_rows - 1, int(($y - [$core yMin]) / $pitch_y))}]
  set lattice_cell r${row_index}c$column
  set count [expr {[dict exists $unit_cells $lattice_cell $unit] ? [dict get $unit_cells $lattice_cell $unit] : 0}]
  dict set unit_cells $lattice_cell $unit [incr count]
}

# Report the spares
set per_cluster [expr {[llength $clusters] > 0 ? $spare_count / [llength $clusters] : 0}]
puts [format "Spares: lattice %d x %d at %.2f x %.2f um for a reach of %s um, %d clusters of %d cells" \
  $columns $lattice_rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $::env(SPARE_REACH_UM) \
  [llength $clusters] $per_cluster]
if { [llength $skipped] > 0 } {
  puts "Spares: no row with room in lattice cells [join $skipped {, }]"
}
dict for {master_name count} $kind_counts {
  puts [format "Spares: %-22s %4d" $master_name $count]
}
puts [format "Spares: %d of %d cells (%.2f%%), %.1f of %.1f um2 of cell area (%.2f%%)" \
  $spare_count $cell_count [expr {100.0 * $spare_count / $cell_count}] \
  [expr {double($spare_area) / $dbu / $dbu}] [expr {double($cell_area) / $dbu / $dbu}] \
  [expr {100.0 * $spare_area / $cell_area}]]
foreach cluster $clusters {
  lassign $cluster name x y row
  set units {}
  if { [dict exists $unit_cells $name] } {
    set counts [dict get $unit_cells $name]
    set total [tcl::mathop::+ {*}[dict values $counts]]
    foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
      if { $count >= 0.15 * $total } {
        lappend units [format "%s %.0f%%" $unit [expr {100.0 * $count / $total}]]
      }
    }
  }
  puts [format "Spares: cluster %-6s centre %7.2f %7.2f  %s" $name [expr {($x + $cluster_width / 2.0) / $dbu}] \
    [expr {($y + $cluster_height / 2.0) / $dbu}] [expr {[llength $units] ? [join $units {, }] : "no unit cells"}]]
}
