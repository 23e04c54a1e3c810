# Picker control region

# The picker's bus ring, bus bits, registered pick and settings copies
# decide every cycle which window entries may be granted, but the issue
# counters and the CSR's settings pull them to the west edge, 60 to 110 um
# (x plus y) from the windows' busy copies. They are held in one region between the
# two windows' busy copies. The issue counters, slot registers and
# issued-read flags stay with the units that read them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the control registers by name
set control_patterns {
  u_picker.ring* u_picker.read_index* u_picker.write_index* u_picker.dfi_count* u_picker.pick_port*
  u_picker.read_bus_free* u_picker.write_bus_free* u_picker.read_cycle_odd* u_picker.write_first*
  u_picker.age_step* u_picker.pick_valid* u_picker.pick_write* u_picker.latency* u_picker.watermark*
  u_picker.read_waiting* u_picker.write_waiting*
}
set control_registers {}
foreach cell [get_cells -quiet $control_patterns] {
  if { [get_property $cell is_sequential] } {
    lappend control_registers $cell
  }
}
if { [llength $control_registers] == 0 } {
  error "picker region: no register matches the control names"
}

# Add the logic that both comes from a control register and feeds one
set outputs [lmap register $control_registers { get_pins [get_full_name $register]/QN }]
set inputs [lmap register $control_registers { get_pins [get_full_name $register]/D }]
set reached [dict create]
foreach cell [get_fanout -from $outputs -only_cells -flat] {
  dict set reached [get_full_name $cell] 1
}
set control_cells [dict create]
foreach cell [concat $control_registers [get_fanin -to $inputs -only_cells -flat]] {
  set name [get_full_name $cell]
  set is_register [expr {[lsearch -exact $control_registers $cell] >= 0}]
  if { $name == "" || (!$is_register && (![dict exists $reached $name] || [get_property $cell is_sequential])) } {
    continue
  }
  set inst [$block findInst $name]
  if { $inst == "NULL" || [[$inst getMaster] isBlock] } {
    continue
  }
  dict set control_cells $name $inst
}

# Centre the region between the windows' busy copies, where a placement for
# wire length alone puts them. The full placement then starts again.
global_placement -skip_nesterov_place -density [place_density_with_lb_addon]
proc busy_centroid { pattern } {
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] && [$inst isPlaced] } {
      lassign [$inst getLocation] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
      incr count
    }
  }
  if { $count == 0 } {
    error "picker region: no placed cell matches $pattern"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
lassign [busy_centroid {u_read_window.busy*}] read_x read_y
lassign [busy_centroid {u_write_window.busy*}] write_x write_y
set centre_x [expr {($read_x + $write_x) / 2.0}]
set centre_y [expr {($read_y + $write_y) / 2.0}]

# Size a square for the cells at the region density, inside the core
set cell_area 0.0
dict for {name inst} $control_cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set half [expr {sqrt($cell_area / $::env(PICKER_REGION_DENSITY)) / 2.0}]
set core [$block getCoreArea]
set x0 [expr {max([$core xMin], round($centre_x - $half))}]
set x1 [expr {min([$core xMax], round($centre_x + $half))}]
set y0 [expr {max([$core yMin], round($centre_y - $half))}]
set y1 [expr {min([$core yMax], round($centre_y + $half))}]

# Snap the box to whole rows and sites
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set x0 [expr {[$core xMin] + ($x0 - [$core xMin]) / $site_width * $site_width}]
set x1 [expr {[$core xMin] + ($x1 - [$core xMin]) / $site_width * $site_width}]
set y0 [expr {[$core yMin] + ($y0 - [$core yMin]) / $row_height * $row_height}]
set y1 [expr {[$core yMin] + ($y1 - [$core yMin]) / $row_height * $row_height}]

# Make the region, which other cells may share
set region [odb::dbRegion_create $block picker_control]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region picker_control]
dict for {name inst} $control_cells {
  $group addInst $inst
}

set report [open $::env(REPORTS_DIR)/3_picker_region.rpt w]
puts $report [format "picker region: %d registers, %d cells, %.1f um2 of cells" [llength $control_registers] \
  [dict size $control_cells] [expr {$cell_area / $dbu / $dbu}]]
puts $report [format "picker region: busy copies' centres (%.1f, %.1f) and (%.1f, %.1f) um" \
  [expr {$read_x / $dbu}] [expr {$read_y / $dbu}] [expr {$write_x / $dbu}] [expr {$write_y / $dbu}]]
puts $report [format "picker region: box (%.2f, %.2f) to (%.2f, %.2f) um, density %.2f" \
  [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] $::env(PICKER_REGION_DENSITY)]
close $report
puts [exec cat $::env(REPORTS_DIR)/3_picker_region.rpt]
