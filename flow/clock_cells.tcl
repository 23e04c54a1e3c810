# Divider cells at the die centre

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

# Gather the two divider gates and the phase counter
set cells {}
foreach name {u_clocks.u_gate_h.u_icg u_clocks.u_gate_dfi.u_icg} {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "clock cell $name is missing"
  }
  lappend cells $inst
}
foreach inst [$block getInsts] {
  if { [string match {u_clocks.phase_q*} [$inst getName]] } {
    lappend cells $inst
  }
}

# Find the row through the centre
set centre_row "NULL"
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] <= $centre_y && $centre_y < [$box yMax] && [$box xMin] <= $centre_x && $centre_x < [$box xMax] } {
    set centre_row $row
  }
}
if { $centre_row == "NULL" } {
  error "no row runs through the die centre"
}
set row_box [$centre_row getBBox]
set site_width [[$centre_row getSite] getWidth]

# Note the spans that taps already hold in that row
set taken {}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] } {
    set box [$inst getBBox]
    if { [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin] } {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
}

# Place the cells side by side from the centre on the site grid, and fix them
set width 0
foreach inst $cells {
  incr width [[$inst getMaster] getWidth]
}
set x [expr {[$row_box xMin] + (($centre_x - $width / 2 - [$row_box xMin]) / $site_width) * $site_width}]
foreach inst $cells {
  set cell_width [[$inst getMaster] getWidth]
  set moved 1
  while { $moved } {
    set moved 0
    foreach span $taken {
      lassign $span left right
      if { $x < $right && $x + $cell_width > $left } {
        set x [expr {[$row_box xMin] + (($right - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
        set moved 1
      }
    }
  }
  $inst setOrient [$centre_row getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  lappend taken [list $x [expr {$x + $cell_width}]]
  puts [format "Clock cell %-36s at %.3f %.3f" [$inst getName] [expr {double($x) / $dbu}] [expr {double([$row_box yMin]) / $dbu}]]
  set x [expr {$x + $cell_width}]
}
