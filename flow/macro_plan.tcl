# Macro positions of trieste_mps

# Return {instance x y orientation} in microns for every macro. The line
# buffers sit flush with the north core edge, a pair in each corner, with
# pins facing each other across a channel. The queue macros form two short
# columns in the centre, below the gap between the pairs, pins facing the
# logic between the columns.
proc macro_plan { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x0 [expr {double([$core xMin]) / $dbu}]
  set core_x1 [expr {double([$core xMax]) / $dbu}]
  set core_y1 [expr {double([$core yMax]) / $dbu}]
  set channel $::env(MACRO_CHANNEL_UM)

  set buffer [$db findMaster fakeram7_64x256]
  set buffer_w [expr {double([$buffer getWidth]) / $dbu}]
  set buffer_h [expr {double([$buffer getHeight]) / $dbu}]
  set buffer_y [expr {$core_y1 - $buffer_h}]

  set plan {}
  lappend plan [list u_write_buffer.u_sram_low.u_macro  $core_x0 $buffer_y MY]
  lappend plan [list u_write_buffer.u_sram_high.u_macro \
    [expr {$core_x0 + $buffer_w + $channel}] $buffer_y R0]
  lappend plan [list u_read_buffer.u_sram_low.u_macro \
    [expr {$core_x1 - 2 * $buffer_w - $channel}] $buffer_y MY]
  lappend plan [list u_read_buffer.u_sram_high.u_macro \
    [expr {$core_x1 - $buffer_w}] $buffer_y R0]

  set queue [$db findMaster fakeram7_64x28]
  set queue_w [expr {double([$queue getWidth]) / $dbu}]
  set queue_h [expr {double([$queue getHeight]) / $dbu}]
  set middle [expr {($core_x0 + $core_x1) / 2.0}]
  set queue_top [expr {$buffer_y - $channel / 2.0}]
  set low_y [expr {$queue_top - $queue_h}]
  set high_y [expr {$low_y - $queue_h - $channel / 2.0}]
  set left_x [expr {$middle - $channel - $queue_w}]
  set right_x [expr {$middle + $channel}]

  lappend plan [list u_read_queue.u_sram_low.u_macro   $left_x  $low_y  MY]
  lappend plan [list u_read_queue.u_sram_high.u_macro  $left_x  $high_y MY]
  lappend plan [list u_write_queue.u_sram_low.u_macro  $right_x $low_y  R0]
  lappend plan [list u_write_queue.u_sram_high.u_macro $right_x $high_y R0]
  return $plan
}

# Return the x span {left right} in microns of one planned macro
proc macro_span { name } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach entry [macro_plan] {
    lassign $entry instance x y orientation
    if { $instance == $name } {
      set master [[$block findInst $instance] getMaster]
      return [list $x [expr {$x + double([$master getWidth]) / $dbu}]]
    }
  }
  error "macro $name is not in the plan"
}
