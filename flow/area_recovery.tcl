# Area recovery after the tree

# Cells of one function differ only in drive, and the kit's names carry
# the function, the drive and the threshold: NAND2xp33_ASAP7_75t_R.
proc cell_family { master_name } {
  if { [regexp {^([A-Z][A-Za-z0-9]*?)(xp[0-9]+|x[0-9]+[a-z0-9]*)_ASAP7_75t_([A-Z]+)$} $master_name -> function drive vt] } {
    return "$function $vt"
  }
  return ""
}

proc dont_use_master { master_name } {
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $master_name] } {
      return 1
    }
  }
  return 0
}

# Sizes of each family, smallest first
proc family_sizes { } {
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      set family [cell_family $name]
      if { $family eq "" || [dont_use_master $name] || [$master getType] ne "CORE" } {
        continue
      }
      dict lappend sizes $family [list [$master getWidth] $name]
    }
  }
  dict for {family list} $sizes {
    dict set sizes $family [lsort -integer -index 0 $list]
  }
  return $sizes
}

proc sta_pin { inst pin_name } {
  set name [regsub -all {([][])} "[string map {\\ ""} [$inst getName]]/$pin_name" {\\\1}]
  return [get_pins -quiet $name]
}

# Worst setup slack of the paths through a cell, at its output
proc output_slack { inst } {
  set worst ""
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set pin [sta_pin $inst [[$iterm getMTerm] getName]]
    if { [llength $pin] != 1 } {
      continue
    }
    set slack [get_property $pin slack_max]
    if { ![string is double -strict $slack] } {
      continue
    }
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Logic that may shrink: no flop, gate, macro, tie, spare, clock cell or
# port buffer, nothing held by dont_touch
proc recovery_candidates { sizes } {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    set family [cell_family $master_name]
    if { $family eq "" || ![dict exists $sizes $family] || [$inst isDoNotTouch] || [$inst isFixed] } {
      continue
    }
    if { [regexp {^(DFF|SDF|ICG|TIE|TAP|FILL|DECAP|HB)} $master_name]
         || [regexp {^(spare|clkbuf|input|output|scan_enable)} [$inst getName]] } {
      continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
        set clock 1
      }
    }
    if { !$clock } {
      lappend candidates $inst
    }
  }
  return $candidates
}

# Shrink every logic cell whose paths keep the margin, then give back the
# new size of each cell on a path that fell under it. A cell's own delay
# grows and its driver's load falls, so only paths through the cell lose
# time, and the slack at its output tells how much it had.
proc recover_area { margin } {
  set sizes [family_sizes]
  set block [ord::get_db_block]
  set area_before [rsz::design_area]
  set candidates [recovery_candidates $sizes]
  puts [format "Area recovery: %d cells may shrink, margin %.1f ps" [llength $candidates] $margin]

  # Choose a size by the slack to spare
  set changed {}
  foreach inst $candidates {
    set slack [output_slack $inst]
    if { $slack eq "" || $slack < $margin + 20 } {
      continue
    }
    set master_name [[$inst getMaster] getName]
    set width [[$inst getMaster] getWidth]
    set smaller [lmap size [dict get $sizes [cell_family $master_name]] {
      if { [lindex $size 0] < $width } { lindex $size 1 } else { continue }
    }]
    if { [llength $smaller] == 0 } {
      continue
    }
    set target [expr {$slack >= $margin + 60 ? [lindex $smaller 0] : [lindex $smaller end]}]
    dict set changed [$inst getName] [list $inst $master_name]
    replace_cell $inst $target
  }
  puts [format "Area recovery: %d cells shrunk" [dict size $changed]]

  # Undo the cells on paths under the margin, until none is left
  for { set round 1 } { $round <= 8 } { incr round } {
    set undone 0
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst_name [get_full_name [get_cells -of_objects $pin]]
        if { [dict exists $changed $inst_name] } {
          lassign [dict get $changed $inst_name] inst master_name
          replace_cell $inst $master_name
          dict unset changed $inst_name
          incr undone
        }
      }
    }
    puts [format "Area recovery: round %d put back %d cells" $round $undone]
    if { $undone == 0 } {
      break
    }
  }

  set area_after [rsz::design_area]
  puts [format "Area recovery: %d cells kept smaller, area %.1f -> %.1f um2 (%.1f)" [dict size $changed] \
    [expr {$area_before * 1e12}] [expr {$area_after * 1e12}] [expr {($area_after - $area_before) * 1e12}]]
}
