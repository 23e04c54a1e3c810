# Pin placement of the tall outline by interface and edge

source [file join [file dirname [info script]] macro_plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

source [file join [file dirname [info script]] pin_groups.tcl]

set write_low  [macro_rise u_write_buffer.u_sram_low.u_macro]
set write_high [macro_rise u_write_buffer.u_sram_high.u_macro]
set read_low   [macro_rise u_read_buffer.u_sram_low.u_macro]
set read_high  [macro_rise u_read_buffer.u_sram_high.u_macro]
set centre_gap [list [lindex $read_low 1] [lindex $write_high 0]]
set ordered 1
if { [info exists ::env(TALL_MACRO_PLAN)] && $::env(TALL_MACRO_PLAN) eq "pairs" } {
  set middle [expr {([lindex $write_low 0] + [lindex $write_low 1]) / 2.0}]
  set write_high [list [lindex $write_low 0] $middle]
  set write_low [list $middle [lindex $write_low 1]]
  set middle [expr {([lindex $read_low 0] + [lindex $read_low 1]) / 2.0}]
  set read_high [list [lindex $read_low 0] $middle]
  set read_low [list $middle [lindex $read_low 1]]
  set ordered 0
}

# Media data beside the line buffer that holds each half
pin_group [span right $write_low]  [bits media_wrdata 0 255] $ordered
pin_group [span right $write_high] [bits media_wrdata 256 511] $ordered
pin_group [span right $read_low]   [bits media_rddata 0 255] $ordered
pin_group [span right $read_high]  [bits media_rddata 256 511] $ordered

# Media commands and controls in the east gap
pin_group [span right $centre_gap] [ports media_cmd_* media_wrdata_valid media_rddata_valid media_rddata_tag*]

# Host write beats beside the write buffers, read return beside the read buffers
pin_group [span left [list [lindex $centre_gap 1] $core_y1]] [ports host_wdata*]
pin_group [span left [list $core_y0 [lindex $centre_gap 0]]] [ports host_rdata*]
pin_group [span left $centre_gap] [ports host_cmd*]

# Clock and divider sync at the middle of the north edge
set middle_x [expr {$die_x1 / 2.0}]
place_pin -pin_name clk_core -layer M5 -location [list $middle_x $die_y1] -force_to_die_boundary
place_pin -pin_name div_sync -layer M5 -location [list [expr {$middle_x - 1.0}] $die_y1] -force_to_die_boundary

# Register bus east of the clock, resets and scan west of it
pin_group [span top [list [expr {$middle_x + 4.0}] $die_x1]] [ports axil_*]
pin_group [span top [list 0 [expr {$middle_x - 4.0}]]] [ports rst_* scan_*]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

# Keep the turned pin order within every group
order_pin_groups [read_pin_order $::env(PIN_ORDER)]

# Fix every pin
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
