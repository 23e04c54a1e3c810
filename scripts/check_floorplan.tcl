# Floorplan and scan check

set failures 0
set passes 0

proc result { ok item detail } {
  global failures passes
  if { $ok } {
    incr passes
    puts [format "PASS  %-34s %s" $item $detail]
  } else {
    incr failures
    puts [format "FAIL  %-34s %s" $item $detail]
  }
}

proc um { value } {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Read the flow's settings
proc read_settings { path } {
  set settings {}
  set file [open $path]
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}

proc setting { name } {
  global settings
  if { ![dict exists $settings $name] } {
    error "setting $name is missing from $::env(FLOW_CONFIG)"
  }
  return [dict get $settings $name]
}

# Sum the cell area of the synthesized netlist by master
proc netlist_area { path } {
  set db [ord::get_db]
  set cells 0.0
  set macros 0.0
  set file [open $path]
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|\w\S*)\s*\(} $line -> master_name instance] } {
      set master [$db findMaster $master_name]
      if { $master == "NULL" } {
        continue
      }
      set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
      if { [$master isBlock] } {
        set macros [expr {$macros + $area}]
      } else {
        set cells [expr {$cells + $area}]
      }
    }
  }
  close $file
  return [list $cells $macros]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc is_buffer { inst } {
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]
}

# Name the clock domain of a clock pin: clk_h or clk_dfi behind their
# divider gates, clk_core from the port
proc clock_domain { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 128 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] == "clk_core" } {
        return clk_core
      }
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    switch -- [$inst getName] {
      u_clocks.u_gate_h.u_icg   { return clk_h }
      u_clocks.u_gate_dfi.u_icg { return clk_dfi }
    }
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [is_buffer $inst] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Tell whether a net comes from an input port through buffers only
proc from_port { net name } {
  for { set depth 0 } { $net != "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] == $name } {
        return 1
      }
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    if { ![is_buffer $inst] || [string match INV* [[$inst getMaster] getName]] } {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Find where a scan signal goes next: the SI pin of a flop or a scan
# output, through buffers and the AND gate that scan_mode opens at each
# scan output
proc scan_successor { net } {
  set found {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] == "SI" } {
        lappend found [list flop $inst]
      } elseif { [is_buffer $inst] && ![string match INV* [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend queue [$output getNet]
          }
        }
      } elseif { [string match AND2* [[$inst getMaster] getName]] } {
        set pin [[$iterm getMTerm] getName]
        set other [$inst findITerm [expr {$pin == "A" ? "B" : "A"}]]
        set output [$inst findITerm Y]
        if { $other != "NULL" && [$other getNet] != "NULL" && [from_port [$other getNet] scan_mode]
             && [$output getNet] != "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

proc check { } {
  global settings
  set platform $::env(PLATFORM_DIR)
  set settings [read_settings $::env(FLOW_CONFIG)]

  # Load the placed design
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_64x256.lef
  read_lef $platform/lef/fakeram7_64x28.lef
  read_def $::env(DESIGN_DEF)
  set block [ord::get_db_block]
  if { $block == "NULL" } {
    error "no design in $::env(DESIGN_DEF)"
  }

  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_x0 [um [$core xMin]]
  set core_x1 [um [$core xMax]]
  set core_y0 [um [$core yMin]]
  set core_y1 [um [$core yMax]]
  set core_w [expr {$core_x1 - $core_x0}]
  set core_h [expr {$core_y1 - $core_y0}]
  set die_x1 [um [$die xMax]]
  set die_y1 [um [$die yMax]]

  # Utilization at the floorplan
  lassign [netlist_area $::env(SYNTH_NETLIST)] cell_area macro_area
  if { $cell_area <= 0 || $macro_area <= 0 } {
    error "no cells or macros read from $::env(SYNTH_NETLIST)"
  }
  set target [expr {[setting CORE_UTILIZATION_TARGET] / 100.0}]
  set utilization [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]
  result [expr {abs($utilization - $target) <= 0.01}] "utilization at floorplan" \
    [format "%.1f%% of a %.1f x %.1f um core (cells %.0f, macros %.0f um2), target %.0f%% +- 1" \
      [expr {100 * $utilization}] $core_w $core_h $cell_area $macro_area [expr {100 * $target}]]

  # Aspect
  set tall [expr {[info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "tall"}]
  if { $tall } {
    set aspect [expr {$core_h / $core_w}]
    result [expr {abs($aspect - 2.0) <= 0.04}] "core aspect 1:2" [format "%.3f" $aspect]
    result [expr {$core_h > $core_w}] "long edges east and west" [format "%.1f wide, %.1f high" $core_w $core_h]
  } else {
    set aspect [expr {$core_w / $core_h}]
    result [expr {abs($aspect - 2.0) <= 0.04}] "core aspect 2:1" [format "%.3f" $aspect]
    result [expr {$core_w > $core_h}] "long edges north and south" [format "%.1f wide, %.1f high" $core_w $core_h]
  }

  # Macros
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      dict set macros [$inst getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
        [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]]
    }
  }
  result [expr {[dict size $macros] == 8}] "eight macros" "[dict size $macros] found"

  set grid 0.001
  dict for {name entry} $macros {
    lassign $entry x0 y0 x1 y1 orientation master status
    set on_grid [expr {abs($x0 / $grid - round($x0 / $grid)) < 1e-6 && abs($y0 / $grid - round($y0 / $grid)) < 1e-6}]
    result [expr {$status == "FIRM" && $on_grid}] "macro fixed on grid" "$name $status at $x0 $y0"
    if { $master == "fakeram7_64x256" } {
      result [expr {$orientation == "R0" || $orientation == "MY"}] "64x256 upright" "$name $orientation"
    }
  }

  if { $tall } {
    # Line buffers in one column flush with the east edge, pins facing west
    set channel [setting MACRO_CHANNEL_UM]
    foreach {unit end} {u_write_buffer north u_read_buffer south} {
      set low $unit.u_sram_low.u_macro
      set high $unit.u_sram_high.u_macro
      if { ![dict exists $macros $low] || ![dict exists $macros $high] } {
        result 0 "$unit pair" "macros missing"
        continue
      }
      lassign [dict get $macros $low] low_x0 low_y0 low_x1 low_y1 low_orientation
      lassign [dict get $macros $high] high_x0 high_y0 high_x1 high_y1 high_orientation
      set east [expr {abs($low_x1 - $core_x1) < 0.05 && abs($high_x1 - $core_x1) < 0.05}]
      if { $end == "north" } {
        set gap [expr {$low_y0 - $high_y1}]
        set flush [expr {abs($low_y1 - $core_y1) < 0.05 && $gap > -0.05 && $gap < 2.2}]
      } else {
        set gap [expr {$low_y0 - $high_y1}]
        set flush [expr {abs($high_y0 - $core_y0) < 0.05 && $gap > -0.05 && $gap < 2.2}]
      }
      result [expr {$east && $flush}] "$unit pair at the $end end of the east column" \
        [format "low %.2f-%.2f, high %.2f-%.2f, gap %.2f, east edges %.2f %.2f, core %.2f-%.2f" \
          $low_y0 $low_y1 $high_y0 $high_y1 $gap $low_x1 $high_x1 $core_y0 $core_y1]
      result [expr {$low_orientation == "R0" && $high_orientation == "R0"}] "$unit pins face west" \
        "low $low_orientation, high $high_orientation"
    }

    set column_x $core_x1
    dict for {name entry} $macros {
      if { [lindex $entry 5] == "fakeram7_64x256" } {
        set column_x [expr {min($column_x, [lindex $entry 0])}]
      }
    }
    foreach unit {u_read_queue u_write_queue} {
      foreach half {low high} {
        set name $unit.u_sram_$half.u_macro
        if { ![dict exists $macros $name] } {
          result 0 "$name in the centre" "missing"
          continue
        }
        lassign [dict get $macros $name] x0 y0 x1 y1 orientation
        set centre_y [expr {($y0 + $y1) / 2.0}]
        set central [expr {$centre_y > $core_y0 + $core_h / 3.0 && $centre_y < $core_y1 - $core_h / 3.0 && $x1 <= $column_x - $channel}]
        set facing [expr {($unit == "u_read_queue" && $orientation == "MY") || ($unit == "u_write_queue" && $orientation == "R0")}]
        result [expr {$central && $facing}] "$name in the centre" [format "y %.1f-%.1f, east end %.1f, %s" $y0 $y1 $x1 $orientation]
      }
    }
  } else {
    set pairs {
      u_write_buffer west
      u_read_buffer  east
    }
    set channel [setting MACRO_CHANNEL_UM]
    foreach {unit corner} $pairs {
      set low $unit.u_sram_low.u_macro
      set high $unit.u_sram_high.u_macro
      if { ![dict exists $macros $low] || ![dict exists $macros $high] } {
        result 0 "$unit pair" "macros missing"
        continue
      }
      lassign [dict get $macros $low] low_x0 low_y0 low_x1 low_y1 low_orientation
      lassign [dict get $macros $high] high_x0 high_y0 high_x1 high_y1 high_orientation
      set north [expr {abs($low_y1 - $core_y1) < 0.05 && abs($high_y1 - $core_y1) < 0.05}]
      if { $corner == "west" } {
        set flush [expr {abs($low_x0 - $core_x0) < 0.05}]
      } else {
        set flush [expr {abs($high_x1 - $core_x1) < 0.05}]
      }
      result [expr {$north && $flush}] "$unit pair in north-$corner corner" \
        [format "low %.2f-%.2f, high %.2f-%.2f, tops %.2f %.2f, core top %.2f" \
          $low_x0 $low_x1 $high_x0 $high_x1 $low_y1 $high_y1 $core_y1]
      set gap [expr {$high_x0 - $low_x1}]
      result [expr {abs($gap - $channel) <= 1.0}] "$unit channel" [format "%.2f um, planned %.1f" $gap $channel]
      result [expr {$low_orientation == "MY" && $high_orientation == "R0"}] "$unit pins face the channel" \
        "low $low_orientation, high $high_orientation"
    }

    set buffer_bottom $core_y1
    dict for {name entry} $macros {
      if { [lindex $entry 5] == "fakeram7_64x256" } {
        set buffer_bottom [expr {min($buffer_bottom, [lindex $entry 1])}]
      }
    }
    foreach unit {u_read_queue u_write_queue} {
      foreach half {low high} {
        set name $unit.u_sram_$half.u_macro
        if { ![dict exists $macros $name] } {
          result 0 "$name in the centre" "missing"
          continue
        }
        lassign [dict get $macros $name] x0 y0 x1 y1 orientation
        set centre_x [expr {($x0 + $x1) / 2.0}]
        set central [expr {$centre_x > $core_x0 + $core_w / 3.0 && $centre_x < $core_x1 - $core_w / 3.0 && $y1 <= $buffer_bottom}]
        set facing [expr {($unit == "u_read_queue" && $orientation == "MY") || ($unit == "u_write_queue" && $orientation == "R0")}]
        result [expr {$central && $facing}] "$name in the centre" [format "x %.1f-%.1f, top %.1f, %s" $x0 $x1 $y1 $orientation]
      }
    }

  }

  # Keep-outs around the macros
  set halo_x [setting MACRO_ROWS_HALO_X]
  set halo_y [setting MACRO_ROWS_HALO_Y]
  set intruders 0
  set example ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
      continue
    }
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    dict for {name entry} $macros {
      lassign $entry mx0 my0 mx1 my1
      if { $x1 > $mx0 - $halo_x + 0.001 && $x0 < $mx1 + $halo_x - 0.001 && $y1 > $my0 - $halo_y + 0.001 && $y0 < $my1 + $halo_y - 0.001 } {
        incr intruders
        set example "[$inst getName] near $name"
      }
    }
  }
  result [expr {$intruders == 0}] "macro keep-outs" "$intruders cells within $halo_x x $halo_y um $example"

  # Pin sides by interface
  if { $tall } {
    set rules {
      media_* right
      host_*  left
      axil_*  top
      clk_core top
      div_sync top
      rst_*   top
      scan_*  top
    }
  } else {
    set rules {
      media_* top
      host_*  bottom
      axil_*  left
      clk_core left
      div_sync left
      rst_*   left
      scan_*  left
    }
  }
  set misplaced {}
  set counted 0
  set bad_layers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
      continue
    }
    set side ""
    foreach {pattern edge} $rules {
      if { [string match $pattern $name] } {
        set side $edge
        break
      }
    }
    set pins [$bterm getBPins]
    if { [llength $pins] == 0 } {
      lappend misplaced "$name unplaced"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if { [lsearch -exact {M4 M5 M6 M7} $layer] < 0 } {
      lappend bad_layers "$name on $layer"
    }
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set at [expr {$y > $die_y1 - 0.5 ? "top" : ($y < 0.5 ? "bottom" : ($x < 0.5 ? "left" : ($x > $die_x1 - 0.5 ? "right" : "inside")))}]
    incr counted
    if { $side == "" || $at != $side } {
      lappend misplaced "$name on $at"
    }
    dict set ::pin_x $name $x
    dict set ::pin_y $name $y
  }
  result [expr {[llength $misplaced] == 0 && $counted > 0}] "pin sides by interface" \
    "$counted pins, [llength $misplaced] off their edge [lrange $misplaced 0 4]"

  # Pin order along each edge, as flow/pin_order.txt gives it
  set reference [dict create]
  set file [open $::env(PIN_ORDER)]
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*(#|$)} $line] } {
      continue
    }
    lassign $line edge name
    dict lappend reference $edge $name
  }
  close $file
  set out_of_order {}
  foreach edge {left right top bottom} {
    set placed {}
    dict for {name x} $::pin_x {
      set y [dict get $::pin_y $name]
      set at [expr {$y > $die_y1 - 0.5 ? "top" : ($y < 0.5 ? "bottom" : ($x < 0.5 ? "left" : "right"))}]
      if { $at eq $edge } {
        lappend placed [list [expr {$edge in {top bottom} ? $x : $y}] $name]
      }
    }
    set names [lmap entry [lsort -real -index 0 $placed] { lindex $entry 1 }]
    set wanted [expr {[dict exists $reference $edge] ? [dict get $reference $edge] : {}}]
    if { $names ne $wanted } {
      set index 0
      while { $index < [llength $names] && [lindex $names $index] eq [lindex $wanted $index] } {
        incr index
      }
      lappend out_of_order "$edge edge from [lindex $names $index] (expected [lindex $wanted $index])"
    }
  }
  result [expr {[llength $out_of_order] == 0 && [dict size $reference] > 0}] "pin order of [file tail $::env(PIN_ORDER)]" \
    "[dict size $reference] edges listed, [llength $out_of_order] out of order [join $out_of_order {, }]"
  result [expr {[llength $bad_layers] == 0}] "pin layers M4 to M7" "[llength $bad_layers] elsewhere [lrange $bad_layers 0 4]"

  if { $tall } {
    # Media data beside their buffers
    foreach {bus first last macro} {
      media_wrdata 0 255 u_write_buffer.u_sram_low.u_macro
      media_wrdata 256 511 u_write_buffer.u_sram_high.u_macro
      media_rddata 0 255 u_read_buffer.u_sram_low.u_macro
      media_rddata 256 511 u_read_buffer.u_sram_high.u_macro
    } {
      if { ![dict exists $macros $macro] } {
        result 0 "$bus\[$last:$first\] beside its macro" "macro missing"
        continue
      }
      lassign [dict get $macros $macro] mx0 my0 mx1 my1
      set outside 0
      for { set i $first } { $i <= $last } { incr i } {
        set name "$bus\[$i\]"
        if { ![dict exists $::pin_y $name] || [dict get $::pin_y $name] < $my0 || [dict get $::pin_y $name] > $my1 } {
          incr outside
        }
      }
      result [expr {$outside == 0}] "$bus\[$last:$first\] beside its macro" "$outside pins outside [format %.1f-%.1f $my0 $my1]"
    }

    # Host buses beside their halves
    set north_start [lindex [dict get $macros u_write_buffer.u_sram_high.u_macro] 1]
    set south_end [lindex [dict get $macros u_read_buffer.u_sram_low.u_macro] 3]
    set wrong 0
    dict for {name y} $::pin_y {
      if { [string match host_wdata* $name] && $y < $north_start } { incr wrong }
      if { [string match host_rdata* $name] && $y > $south_end } { incr wrong }
      if { [string match host_cmd* $name] && ($y < $south_end || $y > $north_start) } { incr wrong }
    }
    result [expr {$wrong == 0}] "host pins beside their halves" "$wrong pins outside"

    if { [dict exists $::pin_x clk_core] } {
      set offset [expr {abs([dict get $::pin_x clk_core] - $die_x1 / 2.0)}]
      result [expr {$offset < 0.05 * $die_x1}] "clk_core in the middle of north" [format "%.1f um from the middle" $offset]
    } else {
      result 0 "clk_core in the middle of north" "no pin"
    }
  } else {
    # Media data above their buffers
    foreach {bus first last macro} {
      media_wrdata 0 255 u_write_buffer.u_sram_low.u_macro
      media_wrdata 256 511 u_write_buffer.u_sram_high.u_macro
      media_rddata 0 255 u_read_buffer.u_sram_low.u_macro
      media_rddata 256 511 u_read_buffer.u_sram_high.u_macro
    } {
      if { ![dict exists $macros $macro] } {
        result 0 "$bus\[$last:$first\] above its macro" "macro missing"
        continue
      }
      lassign [dict get $macros $macro] mx0 my0 mx1 my1
      set outside 0
      for { set i $first } { $i <= $last } { incr i } {
        set name "$bus\[$i\]"
        if { ![dict exists $::pin_x $name] || [dict get $::pin_x $name] < $mx0 || [dict get $::pin_x $name] > $mx1 } {
          incr outside
        }
      }
      result [expr {$outside == 0}] "$bus\[$last:$first\] above its macro" "$outside pins outside [format %.1f-%.1f $mx0 $mx1]"
    }

    # Host buses under their halves
    set west_end [lindex [dict get $macros u_write_buffer.u_sram_high.u_macro] 2]
    set east_start [lindex [dict get $macros u_read_buffer.u_sram_low.u_macro] 0]
    set wrong 0
    dict for {name x} $::pin_x {
      if { [string match host_wdata* $name] && $x > $west_end } { incr wrong }
      if { [string match host_rdata* $name] && $x < $east_start } { incr wrong }
      if { [string match host_cmd* $name] && ($x < $west_end || $x > $east_start) } { incr wrong }
    }
    result [expr {$wrong == 0}] "host pins under their halves" "$wrong pins outside"

    if { [dict exists $::pin_y clk_core] } {
      set offset [expr {abs([dict get $::pin_y clk_core] - $die_y1 / 2.0)}]
      result [expr {$offset < 0.05 * $die_y1}] "clk_core in the middle of west" [format "%.1f um from the middle" $offset]
    } else {
      result 0 "clk_core in the middle of west" "no pin"
    }

  }

  # Routing layers
  set min_layer [setting MIN_ROUTING_LAYER]
  set max_layer [setting MAX_ROUTING_LAYER]
  result [expr {[lsearch -exact {M1 M2} $min_layer] >= 0 && $max_layer == "M7"}] "signal layers up to M7" \
    "flow routes $min_layer to $max_layer"
  set high_wires 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
      continue
    }
    set wire [$net getWire]
    if { $wire == "NULL" } {
      continue
    }
    foreach shape [$wire getShapes] {
      if { [$shape isVia] } {
        continue
      }
      if { [lsearch -exact {M8 M9 Pad} [[$shape getTechLayer] getName]] >= 0 } {
        incr high_wires
      }
    }
  }
  result [expr {$high_wires == 0}] "no signal wire on M8 or M9" "$high_wires shapes"

  # Scan chains
  set scan_flops {}
  set spare_flops 0
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    if { [string match spare_* [$inst getName]] } {
      incr spare_flops
    } else {
      dict set scan_flops [$inst getName] 0
    }
  }
  set plain_flops 0
  foreach inst [$block getInsts] {
    if { [regexp {^DFFH} [[$inst getMaster] getName]] } {
      incr plain_flops
    }
  }
  result [expr {$plain_flops == 0 && [dict size $scan_flops] > 0}] "flops swapped to scan" \
    "[dict size $scan_flops] scan flops, $plain_flops plain rising-edge flops left"

  set chains 0
  set lengths {}
  for { set k 0 } { $k < 16 } { incr k } {
    set in_port [$block findBTerm "scan_in\[$k\]"]
    if { $in_port == "NULL" || [$in_port getNet] == "NULL" } {
      result 0 "scan chain $k" "scan_in\[$k\] drives nothing"
      continue
    }
    set net [$in_port getNet]
    set domains {}
    set length 0
    set problem ""
    while { 1 } {
      set next [scan_successor $net]
      if { [llength $next] != 1 } {
        set problem "[llength $next] successors after $length flops"
        break
      }
      lassign [lindex $next 0] kind object
      if { $kind == "port" } {
        if { [$object getName] != "scan_out\[$k\]" } {
          set problem "ends on [$object getName]"
        }
        break
      }
      set name [$object getName]
      if { [dict get $scan_flops $name] } {
        set problem "passes $name twice"
        break
      }
      dict set scan_flops $name 1
      dict set domains [clock_domain [$object findITerm CLK]] 1
      incr length
      set net [[$object findITerm QN] getNet]
      if { $net == "NULL" } {
        set problem "stops at $name"
        break
      }
    }
    set single [expr {[dict size $domains] == 1 && ![dict exists $domains ""]}]
    if { $problem == "" && $single && $length > 0 } {
      incr chains
      lappend lengths $length
    }
    result [expr {$problem == "" && $single && $length > 0}] "scan chain $k" \
      "$length flops, domains [dict keys $domains] $problem"
  }
  result [expr {$chains == 16}] "sixteen scan chains" "$chains whole"
  set unchained 0
  dict for {name seen} $scan_flops {
    if { !$seen } {
      incr unchained
    }
  }
  result [expr {$unchained == 0}] "every scan flop on a chain" "$unchained left out, $spare_flops spare flops off the chains"
  if { [llength $lengths] > 0 } {
    set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
    set longest [tcl::mathfunc::max {*}$lengths]
    result [expr {$longest <= 1.2 * $mean}] "chains of about equal length" \
      [format "longest %d, mean %.1f" $longest $mean]
  }

  # Clock gates on scan_en
  set scan_en [$block findBTerm scan_en]
  set loose {}
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    if { [lsearch -exact {u_clocks.u_gate_h.u_icg u_clocks.u_gate_dfi.u_icg} [$inst getName]] >= 0 } {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
      set driver [driver_of $net]
      if { $driver == "NULL" || ![is_buffer [$driver getInst]] } {
        set net "NULL"
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if { $net == "NULL" || [lsearch -exact [$net getBTerms] $scan_en] < 0 } {
      lappend loose [$inst getName]
    }
  }
  result [expr {[llength $loose] == 0}] "clock gates tested by scan_en" "[llength $loose] not [lrange $loose 0 3]"
}

foreach name {DESIGN_DEF SYNTH_NETLIST PLATFORM_DIR FLOW_CONFIG PIN_ORDER} {
  if { ![info exists ::env($name)] || ($name != "PLATFORM_DIR" && ![file exists $::env($name)]) } {
    puts "ERROR: $name is not given or does not exist"
    exit 2
  }
}

if { [catch { check } message] } {
  puts "ERROR: $message"
  exit 2
}
puts "$passes passed, $failures failed"
exit [expr {$failures > 0 ? 1 : 0}]
