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

source [file join [file dirname [info script]] pin_groups.tcl]

set write_low  [macro_span u_write_buffer.u_sram_low.u_macro]
set write_high [macro_span u_write_buffer.u_sram_high.u_macro]
set read_low   [macro_span u_read_buffer.u_sram_low.u_macro]
set read_high  [macro_span u_read_buffer.u_sram_high.u_macro]
set centre_gap [list [lindex $write_high 1] [lindex $read_low 0]]

# Media data above the line buffer that holds each half
pin_group [span top $write_low]  [bits media_wrdata 0 255] 1
pin_group [span top $write_high] [bits media_wrdata 256 511] 1
pin_group [span top $read_low]   [bits media_rddata 0 255] 1
pin_group [span top $read_high]  [bits media_rddata 256 511] 1

# Media commands and controls in the north gap
pin_group [span top $centre_gap] [ports media_cmd_* media_wrdata_valid media_rddata_valid media_rddata_tag*]

# Host write beats under the write buffers, read return under the read buffers
pin_group [span bottom [list $core_x0 [lindex $centre_gap 0]]] [ports host_wdata*]
pin_group [span bottom [list [lindex $centre_gap 1] $core_x1]] [ports host_rdata*]
pin_group [span bottom $centre_gap] [ports host_cmd*]

# Clock and divider sync at the middle of the west edge
set middle_y [expr {$die_y1 / 2.0}]
place_pin -pin_name clk_core -layer M4 -location [list 0 $middle_y] -force_to_die_boundary
place_pin -pin_name div_sync -layer M4 -location [list 0 [expr {$middle_y - 1.0}]] -force_to_die_boundary

# Register bus above, resets and scan below
pin_group [span left [list [expr {$middle_y + 4.0}] $die_y1]] [ports axil_*]
pin_group [span left [list 0 [expr {$middle_y - 4.0}]]] [ports rst_* scan_*]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

# Keep the pin order of release 1.1 within every group
order_pin_groups [read_pin_order $::env(PIN_ORDER)]

# Fix every pin
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
