# Pin placement by interface and edge

source [file join [file dirname [info script]] macro_plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]

proc bits { name first last } {
  set names {}
  for { set i $first } { $i <= $last } { incr i } {
    lappend names "$name\[$i\]"
  }
  return $names
}

proc ports { args } {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

proc span { edge range } {
  lassign $range left right
  return [format "%s:%.3f-%.3f" $edge $left $right]
}

set write_low  [macro_span u_write_buffer.u_sram_low.u_macro]
set write_high [macro_span u_write_buffer.u_sram_high.u_macro]
set read_low   [macro_span u_read_buffer.u_sram_low.u_macro]
set read_high  [macro_span u_read_buffer.u_sram_high.u_macro]
set centre_gap [list [lindex $write_high 1] [lindex $read_low 0]]

# Media data above the line buffer that holds each half
set_io_pin_constraint -region [span top $write_low]  -group -order -pin_names [bits media_wrdata 0 255]
set_io_pin_constraint -region [span top $write_high] -group -order -pin_names [bits media_wrdata 256 511]
set_io_pin_constraint -region [span top $read_low]   -group -order -pin_names [bits media_rddata 0 255]
set_io_pin_constraint -region [span top $read_high]  -group -order -pin_names [bits media_rddata 256 511]

# Media commands and controls in the north gap
set_io_pin_constraint -region [span top $centre_gap] -pin_names [ports \
  media_cmd_* media_wrdata_valid media_rddata_valid media_rddata_tag*]

# Host write beats under the write buffers, read return under the read buffers
set_io_pin_constraint -region [span bottom [list $core_x0 [lindex $centre_gap 0]]] \
  -pin_names [ports host_wdata*]
set_io_pin_constraint -region [span bottom [list [lindex $centre_gap 1] $core_x1]] \
  -pin_names [ports host_rdata*]
set_io_pin_constraint -region [span bottom $centre_gap] -pin_names [ports host_cmd*]

# Clock and divider sync at the middle of the west edge
set middle_y [expr {$die_y1 / 2.0}]
place_pin -pin_name clk_core -layer M4 -location [list 0 $middle_y] -force_to_die_boundary
place_pin -pin_name div_sync -layer M4 -location [list 0 [expr {$middle_y - 1.0}]] -force_to_die_boundary

# Register bus above, resets and scan below
set_io_pin_constraint -region [span left [list [expr {$middle_y + 4.0}] $die_y1]] -pin_names [ports axil_*]
set_io_pin_constraint -region [span left [list 0 [expr {$middle_y - 4.0}]]] -pin_names [ports rst_* scan_*]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

# Fix every pin
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
