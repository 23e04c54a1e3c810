# Picker loop region

# The picker loop runs from the windows' entry and busy flops through the
# picker's grant back to them. Its cells are held in one region between the
# two windows, so that no loop wire crosses the die. The region is built
# before the full global placement, from the places of the first one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the loop's registers by name. The picker's command fields (slot_addr,
# slot_tag) only carry data out of the loop and stay with their loads.
set loop_patterns {
  u_picker.*
  u_read_window.entry_valid* u_read_window.entry_free* u_read_window.older_upper* u_read_window.busy*
  u_write_window.entry_valid* u_write_window.entry_free* u_write_window.older_upper* u_write_window.busy*
  u_partition_state.busy_timer* u_partition_state.write_running* u_partition_state.limit*
}
set loop_registers {}
foreach cell [get_cells -quiet $loop_patterns] {
  set name [get_full_name $cell]
  if { [get_property $cell is_sequential] && ![string match u_picker.slot_addr* $name] \
    && ![string match u_picker.slot_tag* $name] } {
    lappend loop_registers $cell
  }
}
if { [llength $loop_registers] == 0 } {
  error "loop region: no register matches the loop's names"
}

# Add the logic between them, which both comes from a loop register and feeds one
set outputs [lmap register $loop_registers { get_pins [get_full_name $register]/QN }]
set inputs [lmap register $loop_registers { get_pins [get_full_name $register]/D }]
set reached [dict create]
foreach cell [get_fanout -from $outputs -only_cells -flat] {
  dict set reached [get_full_name $cell] 1
}
set loop_cells [dict create]
foreach cell [concat $loop_registers [get_fanin -to $inputs -only_cells -flat]] {
  set name [get_full_name $cell]
  if { $name == "" || ![dict exists $reached $name] && [lsearch -exact $loop_registers $cell] < 0 } {
    continue
  }
  if { [get_property $cell is_sequential] && [lsearch -exact $loop_registers $cell] < 0 } {
    continue
  }
  set inst [$block findInst $name]
  if { $inst == "NULL" || [[$inst getMaster] isBlock] } {
    continue
  }
  dict set loop_cells $name $inst
}

# Centre the region between the windows' registers, where a placement for
# wire length alone puts them among the pins and SRAMs. The full placement
# then starts again from the centre.
global_placement -skip_nesterov_place -density [place_density_with_lb_addon]
proc centroid { pattern } {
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
    error "loop region: no placed cell matches $pattern"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
lassign [centroid u_read_window.*] read_x read_y
lassign [centroid u_write_window.*] write_x write_y
set centre_x [expr {($read_x + $write_x) / 2.0}]
set centre_y [expr {($read_y + $write_y) / 2.0}]

# Size a square region for the cells at the loop density, less the SRAMs in it
set cell_area 0.0
dict for {name inst} $loop_cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set density $::env(LOOP_REGION_DENSITY)
set core [$block getCoreArea]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : ""}
}] ""]

proc free_area { x0 y0 x1 y1 macros } {
  set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  foreach box $macros {
    set ox [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set oy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if { $ox > 0 && $oy > 0 } {
      set area [expr {$area - double($ox) * $oy}]
    }
  }
  return $area
}

set half [expr {sqrt($cell_area / $density) / 2.0}]
while { 1 } {
  set x0 [expr {max([$core xMin], round($centre_x - $half))}]
  set x1 [expr {min([$core xMax], round($centre_x + $half))}]
  set y0 [expr {max([$core yMin], round($centre_y - $half))}]
  set y1 [expr {min([$core yMax], round($centre_y + $half))}]
  if { [free_area $x0 $y0 $x1 $y1 $macros] * $density >= $cell_area } {
    break
  }
  set half [expr {$half * 1.05}]
}

# Snap the box to whole rows and sites
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set origin_x [$core xMin]
set origin_y [$core yMin]
set x0 [expr {$origin_x + ($x0 - $origin_x) / $site_width * $site_width}]
set x1 [expr {$origin_x + ($x1 - $origin_x) / $site_width * $site_width}]
set y0 [expr {$origin_y + ($y0 - $origin_y) / $row_height * $row_height}]
set y1 [expr {$origin_y + ($y1 - $origin_y) / $row_height * $row_height}]

# Make the region, which other cells may share, so that repair buffers on
# the loop's nets can stand beside their loads
set region [odb::dbRegion_create $block picker_loop]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region picker_loop]
dict for {name inst} $loop_cells {
  $group addInst $inst
}

set report [open $::env(REPORTS_DIR)/3_loop_region.rpt w]
puts $report [format "loop region: %d registers, %d cells, %.1f um2 of cells" [llength $loop_registers] \
  [dict size $loop_cells] [expr {$cell_area / $dbu / $dbu}]]
puts $report [format "loop region: windows' centres (%.1f, %.1f) and (%.1f, %.1f) um" \
  [expr {$read_x / $dbu}] [expr {$read_y / $dbu}] [expr {$write_x / $dbu}] [expr {$write_y / $dbu}]]
puts $report [format "loop region: box (%.2f, %.2f) to (%.2f, %.2f) um, %.1f um2 free, density %.2f" \
  [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] \
  [expr {[free_area $x0 $y0 $x1 $y1 $macros] / $dbu / $dbu}] $density]
close $report
puts [exec cat $::env(REPORTS_DIR)/3_loop_region.rpt]
