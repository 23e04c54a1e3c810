# Macro positions of trieste_mps

# Return {instance x y orientation} in microns for every macro of the
# outline that OUTLINE names (wide by default)
proc macro_plan { } {
  if { [info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "tall" } {
    return [tall_macro_plan]
  }
  return [wide_macro_plan]
}

# Wide outline. The line buffers sit flush with the north core edge, a
# pair in each corner, with pins facing each other across a channel. The
# queue macros form two short columns in the centre, below the gap between
# the pairs, pins facing the logic between the columns.
proc wide_macro_plan { } {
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

# Tall outline. The line buffers stand in one column flush with the east
# core edge, pins facing west, the write buffer's pair at the north end and
# the read buffer's pair at the south end, so the media command pins have
# the gap between the pairs. The queue macros form two short columns in the
# middle of the logic west of the column, pins facing the logic between.
proc tall_macro_plan { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x0 [expr {double([$core xMin]) / $dbu}]
  set core_x1 [expr {double([$core xMax]) / $dbu}]
  set core_y0 [expr {double([$core yMin]) / $dbu}]
  set core_y1 [expr {double([$core yMax]) / $dbu}]
  set channel $::env(MACRO_CHANNEL_UM)

  set buffer [$db findMaster fakeram7_64x256]
  set buffer_w [expr {double([$buffer getWidth]) / $dbu}]
  set buffer_h [expr {double([$buffer getHeight]) / $dbu}]
  set column_x [expr {$core_x1 - $buffer_w}]

  set plan {}
  if { [info exists ::env(TALL_MACRO_PLAN)] && $::env(TALL_MACRO_PLAN) eq "pairs" } {
    # Trial: each pair facing itself across a channel, as in the wide outline
    set west_x [expr {$core_x1 - 2 * $buffer_w - $channel}]
    set north_y [expr {$core_y1 - $buffer_h}]
    lappend plan [list u_write_buffer.u_sram_low.u_macro  $west_x $north_y MY]
    lappend plan [list u_write_buffer.u_sram_high.u_macro $column_x $north_y R0]
    lappend plan [list u_read_buffer.u_sram_low.u_macro   $west_x $core_y0 MY]
    lappend plan [list u_read_buffer.u_sram_high.u_macro  $column_x $core_y0 R0]
  } else {
    # Keep the two macros of a pair one eight-row step apart, because
    # abutted, the router leaves spacing faults on M4 beside the corner pins
    set gap [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
    lappend plan [list u_write_buffer.u_sram_low.u_macro  $column_x [expr {$core_y1 - $buffer_h}] R0]
    lappend plan [list u_write_buffer.u_sram_high.u_macro $column_x [expr {$core_y1 - 2 * $buffer_h - $gap}] R0]
    lappend plan [list u_read_buffer.u_sram_low.u_macro   $column_x [expr {$core_y0 + $buffer_h + $gap}] R0]
    lappend plan [list u_read_buffer.u_sram_high.u_macro  $column_x $core_y0 R0]
  }

  # Queues in the middle of the logic, clear of the channel west of the column
  set queue [$db findMaster fakeram7_64x28]
  set queue_w [expr {double([$queue getWidth]) / $dbu}]
  set queue_h [expr {double([$queue getHeight]) / $dbu}]
  set middle_x [expr {($core_x0 + $column_x - $channel) / 2.0}]
  set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
  set low_y [expr {$middle_y + $channel / 4.0}]
  set high_y [expr {$middle_y - $channel / 4.0 - $queue_h}]
  set left_x [expr {$middle_x - $channel - $queue_w}]
  set right_x [expr {$middle_x + $channel}]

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

# Return the y span {bottom top} in microns of one planned macro
proc macro_rise { name } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach entry [macro_plan] {
    lassign $entry instance x y orientation
    if { $instance == $name } {
      set master [[$block findInst $instance] getMaster]
      return [list $y [expr {$y + double([$master getHeight]) / $dbu}]]
    }
  }
  error "macro $name is not in the plan"
}
