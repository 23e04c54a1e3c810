# Die and core size from the synthesized area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum standard-cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core for the target utilization at the given aspect
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
if { $site == "NULL" } {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if { $site != "NULL" } { break }
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set aspect $::env(CORE_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect)}]

# Round the height to a multiple of eight rows (2.16 um), so that a
# macro flush with the north edge has its M4 pins on the track grid. The
# width then takes the area, in whole sites.
set rows [expr {8 * int(round($core_height / $row_height / 8.0))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(round($core_area / $core_height / $site_width))}]
set derived_rows $rows
set derived_sites $sites
puts [format "Floorplan: the synthesized area asks for %d rows of %d sites" $rows $sites]

# Keep the outline that the grade's outline file holds, when one is given; an empty
# value on make's command line lets the derived outline stand
set frozen 0
if { [info exists ::env(CORE_ROWS)] && [info exists ::env(CORE_SITES)]
     && $::env(CORE_ROWS) ne "" && $::env(CORE_SITES) ne "" } {
  set rows $::env(CORE_ROWS)
  set sites $::env(CORE_SITES)
  set core_height [expr {$rows * $row_height}]
  set frozen 1
}
set core_width [expr {$sites * $site_width}]

set margin $::env(CORE_MARGIN_UM)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Record the derivation
set report [open $::env(REPORTS_DIR)/2_floorplan_size.rpt w]
puts $report [format "standard_cell_area_um2 %.3f" $cell_area]
puts $report [format "macro_area_um2 %.3f" $macro_area]
puts $report [format "target_utilization %.2f" $utilization]
puts $report [format "core_aspect %s" $aspect]
puts $report [format "core_um %.3f x %.3f (%d rows, %d sites)" $core_width $core_height $rows $sites]
puts $report [format "die_um %.3f x %.3f" $die_width $die_height]
puts $report [format "die_area_um2 %.1f" [expr {$die_width * $die_height}]]
puts $report [format "outline %s" [expr {$frozen ? "given by CORE_ROWS and CORE_SITES" : "derived"}]]
# The outline that the rule gives for this netlist, whatever was used; flow/outline.py reads these
puts $report [format "derived_rows %d" $derived_rows]
puts $report [format "derived_sites %d" $derived_sites]
puts $report [format "row_height_um %.3f" $row_height]
puts $report [format "site_width_um %.3f" $site_width]
puts $report [format "core_margin_um %.3f" $margin]
puts $report [format "utilization_at_floorplan %.4f" \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

puts "Floorplan: core $core_width x $core_height um, die $die_width x $die_height um"
