# Clock latency report

set clocks {clk_core clk_h clk_dfi}
set report_lines {}

# Read a limit in ps, from the environment where given
proc limit { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    if { ![string is double -strict $::env($name)] } {
      error "$name is not a number: $::env($name)"
    }
    return $::env($name)
  }
  return $default
}

proc need_file { path } {
  if { ![file readable $path] } {
    error "cannot read $path"
  }
  puts "read  $path"
  return $path
}

# Convert from the user time unit of the libraries
proc ps { time } {
  return [expr {[sta::time_ui_sta $time] * 1e12}]
}

proc mean { values } {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Name the cell or port that drives a clock pin, once for each net
proc clock_pin_driver { pin } {
  global net_drivers
  set net [get_nets -quiet -of_objects $pin]
  if { [llength $net] == 0 } {
    return "none"
  }
  set name [get_full_name $net]
  if { [info exists net_drivers($name)] } {
    return $net_drivers($name)
  }
  set net_drivers($name) "none"
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set net_drivers($name) [get_property [get_cells -of_objects $driver] ref_name]
    return $net_drivers($name)
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
    set net_drivers($name) "port [get_full_name $port]"
  }
  return $net_drivers($name)
}

proc line { text } {
  global report_lines
  puts $text
  lappend report_lines $text
}

proc write_report { } {
  global report_lines
  set file [open $::env(CLOCK_REPORT) w]
  puts $file [join $report_lines "\n"]
  close $file
}

proc is_tree_cell { master } {
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]
}

# Register clock gates are the integrated clock gates other than the two
# divider gates, which start the divided trees
set divider_gates {u_clocks.u_gate_h.u_icg u_clocks.u_gate_dfi.u_icg}

proc is_register_gate { inst } {
  global divider_gates
  return [expr {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $divider_gates [$inst getName]] < 0}]
}

# Mark every clock pin below a register gate, through the tree's
# repeaters, with the name of its gate. Returns {pin_name gate_name}.
proc gated_pins { } {
  set gated [dict create]
  foreach gate [[ord::get_db_block] getInsts] {
    if { ![is_register_gate $gate] } {
      continue
    }
    set net [[$gate findITerm GCLK] getNet]
    if { $net == "NULL" } {
      continue
    }
    set pending [list $net]
    set seen [dict create [$net getName] 1]
    while { [llength $pending] > 0 } {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [is_tree_cell [[$inst getMaster] getName]] } {
          set output [$inst findITerm Y]
          if { $output != "NULL" && [$output getNet] != "NULL" && ![dict exists $seen [[$output getNet] getName]] } {
            dict set seen [[$output getNet] getName] 1
            lappend pending [$output getNet]
          }
        } else {
          # The database keeps the escapes of the DEF, the timer's names have none
          dict set gated [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"] [$gate getName]
        }
      }
    }
  }
  return $gated
}

# Name the driver of a register gate's clock input
proc gate_clock_driver { gate_name } {
  set gate [[ord::get_db_block] findInst $gate_name]
  set net [[$gate findITerm CLK] getNet]
  if { $net == "NULL" } {
    return "nothing"
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    return "port [$bterm getName]"
  }
  return "nothing"
}

proc report { } {
  global clocks
  set platform $::env(PLATFORM_DIR)
  set corner [string toupper $::env(CORNER)]
  if { [lsearch -exact {SS FF} $corner] < 0 } {
    error "CORNER must be SS or FF, not $corner"
  }
  set insertion_limit [dict create \
    clk_core [limit INSERTION_LIMIT_CORE_PS 350] \
    clk_h    [limit INSERTION_LIMIT_DIVIDED_PS 420] \
    clk_dfi  [limit INSERTION_LIMIT_DIVIDED_PS 420]]
  set skew_limit [limit SKEW_LIMIT_PS 80]
  set offset_limit [limit OFFSET_LIMIT_PS 40]

  # Load the layout
  read_lef [need_file $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt {L R SL} {
    read_lef [need_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach macro {fakeram7_64x256 fakeram7_64x28} {
    read_lef [need_file $platform/lef/$macro.lef]
  }
  set lib_dir $platform/lib/NLDM
  foreach vt {L R SL} {
    read_liberty [need_file $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz]
    read_liberty [need_file $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz]
    read_liberty [need_file $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz]
    read_liberty [need_file $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz]
    read_liberty [need_file $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
  }
  # The memories have a typical view only, so it serves both corners
  foreach macro {fakeram7_64x256 fakeram7_64x28} {
    read_liberty [need_file $lib_dir/$macro.lib]
  }
  read_def [need_file $::env(LAYOUT_DEF)]
  if { [ord::get_db_block] == "NULL" } {
    error "no design in $::env(LAYOUT_DEF)"
  }

  # Stop before timing when a sink hangs straight from the clock port or a gate
  set macro_names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macro_names [$inst getName]/clk
    }
  }
  set register_pins [all_registers -edge_triggered -clock_pins]
  if { [llength $register_pins] == 0 } {
    error "no register in $::env(LAYOUT_DEF)"
  }
  set pins {}
  foreach pin [concat $register_pins [get_pins $macro_names]] {
    dict set pins [get_full_name $pin] $pin
  }
  # A pin below a register gate, straight or through one level of the
  # tree, is on the tree when the gate itself hangs from the tree
  set gate_of [gated_pins]
  set gates [lsort -unique [dict values $gate_of]]
  set untreed {}
  dict for {pin_name pin} $pins {
    set driver [clock_pin_driver $pin]
    set pin_name [string map {\\ ""} $pin_name]
    if { [dict exists $gate_of $pin_name] } {
      set gate [dict get $gate_of $pin_name]
      set driver [gate_clock_driver $gate]
      if { ![is_tree_cell $driver] } {
        lappend untreed "$pin_name (behind $gate, which hangs from $driver)"
      }
    } elseif { ![is_tree_cell $driver] } {
      lappend untreed "$pin_name ($driver)"
    }
  }
  if { [llength $untreed] > 0 } {
    line "Clock latency of [[ord::get_db_block] getName] at $corner"
    line "layout      $::env(LAYOUT_DEF)"
    line "FAIL  no clock tree: [llength $untreed] clock pins are driven straight from a port or a gate, such as [lindex $untreed 0]"
    line "$corner: FAIL, 1 miss"
    write_report
    return 1
  }

  # Take the given SPEF, else the one beside the DEF, else estimate
  set spef [file rootname $::env(LAYOUT_DEF)].spef
  if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) != "" } {
    set given [need_file $::env(CLOCK_SPEF)]
    if { [file mtime $given] < [file mtime $::env(LAYOUT_DEF)] } {
      error "$given is older than $::env(LAYOUT_DEF)"
    }
    read_spef $given
    set parasitics "sign-off extraction ($given)"
  } elseif { [file exists $spef] } {
    read_spef [need_file $spef]
    set parasitics "layout tool extraction ([file tail $spef])"
  } else {
    source [need_file $::env(PARASITICS_TCL)]
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }

  # Time with the built tree
  set ::clock_tree_built 1
  read_sdc [need_file $::env(FUNC_SDC)]
  set_propagated_clock [all_clocks]
  # Take the derates off, so that each arrival is the nominal one
  unset_timing_derate

  foreach name $clocks {
    if { [llength [get_clocks -quiet $name]] == 0 } {
      error "no clock $name in $::env(FUNC_SDC)"
    }
  }

  # Sort the clock pins by clock, registers apart from the memories
  set sinks {}
  foreach name $clocks {
    dict set sinks $name registers {}
    dict set sinks $name macros {}
    dict set sinks $name gated {}
    dict set sinks $name ungated {}
  }
  set unclocked 0
  set mixed 0
  dict for {pin_name pin} $pins {
    set kind [expr {[lsearch -exact $macro_names $pin_name] >= 0 ? "macros" : "registers"}]
    set pin_clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if { [llength $pin_clocks] == 0 } {
      incr unclocked
      continue
    }
    if { [llength $pin_clocks] > 1 } {
      incr mixed
      continue
    }
    set clock [lindex $pin_clocks 0]
    if { [lsearch -exact $clocks $clock] < 0 } {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if { ![string is double -strict $late] || ![string is double -strict $early] } {
      error "no clock arrival at [get_full_name $pin]"
    }
    set entry [list $pin_name [ps [expr {($early + $late) / 2.0}]]]
    dict with sinks $clock {
      lappend $kind $entry
    }
    # Registers behind a register gate are measured with the rest, and
    # also shown apart
    if { $kind == "registers" } {
      set part [expr {[dict exists $gate_of [string map {\\ ""} $pin_name]] ? "gated" : "ungated"}]
      dict with sinks $clock {
        lappend $part $entry
      }
    }
  }

  set design_name [[ord::get_db_block] getName]
  line "Clock latency of $design_name at $corner"
  line "layout      $::env(LAYOUT_DEF)"
  line "parasitics  $parasitics"
  line "limits      insertion at SS [dict get $insertion_limit clk_core] ps on clk_core, [dict get $insertion_limit clk_h] ps on the divided clocks, skew $skew_limit ps, offset $offset_limit ps"
  line "pins        [expr {[dict size $pins] - [llength $macro_names]}] register clock pins, [llength $macro_names] memory clock pins, $unclocked without a clock, $mixed with several"
  line "gated       [dict size $gate_of] register clock pins behind [llength $gates] register clock gates, measured with the rest"
  line ""

  set failures {}
  if { $unclocked > 0 } {
    lappend failures "$unclocked register clock pins have no clock"
  }
  if { $mixed > 0 } {
    lappend failures "$mixed register clock pins have more than one clock"
  }

  # Measure each clock
  line [format "%-8s %-9s %5s %8s %8s %8s %8s  %s" clock sinks count min mean max skew result]
  set means {}
  set extremes {}
  foreach name $clocks {
    foreach kind {registers macros} {
      set entries [dict get $sinks $name $kind]
      if { [llength $entries] == 0 } {
        if { $kind == "registers" } {
          lappend failures "$name reaches no register"
          line [format "%-8s %-9s %5d %8s %8s %8s %8s  %s" $name $kind 0 - - - - FAIL]
        }
        continue
      }
      set entries [lsort -real -index 1 $entries]
      set times [lmap entry $entries { lindex $entry 1 }]
      set low [lindex $times 0]
      set high [lindex $times end]
      dict set extremes $name $kind [list [lindex $entries 0 0] [lindex $entries end 0]]
      set average [mean $times]
      set skew [expr {$high - $low}]
      set verdict PASS
      if { $skew > $skew_limit } {
        set verdict FAIL
        lappend failures [format "%s %s skew %.1f ps over %s ps" $name $kind $skew $skew_limit]
      }
      if { $kind == "registers" } {
        dict set means $name $average
        if { $corner == "SS" && $high > [dict get $insertion_limit $name] } {
          set verdict FAIL
          lappend failures [format "%s insertion %.1f ps over %s ps" $name $high [dict get $insertion_limit $name]]
        }
      }
      line [format "%-8s %-9s %5d %8.1f %8.1f %8.1f %8.1f  %s" $name $kind [llength $times] $low $average $high $skew $verdict]

      # Show the gated and ungated registers apart; the registers row,
      # which holds both, is the one judged
      if { $kind == "registers" } {
        foreach part {ungated gated} {
          set times [lsort -real [lmap entry [dict get $sinks $name $part] { lindex $entry 1 }]]
          if { [llength $times] == 0 } {
            line [format "%-8s  %-8s %5d %8s %8s %8s %8s" $name $part 0 - - - -]
            continue
          }
          line [format "%-8s  %-8s %5d %8.1f %8.1f %8.1f %8.1f" $name $part [llength $times] [lindex $times 0] \
            [mean $times] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
        }
      }
    }
  }
  line ""
  dict for {name kinds} $extremes {
    dict for {kind pair} $kinds {
      line [format "%-8s %-9s earliest %s, latest %s" $name $kind {*}$pair]
    }
  }
  line ""

  # Compare the clocks' mean arrivals
  set names [dict keys $means]
  for { set first 0 } { $first < [llength $names] } { incr first } {
    for { set second [expr {$first + 1}] } { $second < [llength $names] } { incr second } {
      set a [lindex $names $first]
      set b [lindex $names $second]
      set offset [expr {[dict get $means $b] - [dict get $means $a]}]
      set verdict PASS
      if { abs($offset) > $offset_limit } {
        set verdict FAIL
        lappend failures [format "mean of %s is %.1f ps from %s, over %s ps" $b $offset $a $offset_limit]
      }
      line [format "offset   %-7s - %-7s %8.1f ps  %s" $b $a $offset $verdict]
    }
  }

  line ""
  foreach failure $failures {
    line "FAIL  $failure"
  }
  line "$corner: [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}], [llength $failures] misses"

  write_report
  return [llength $failures]
}

foreach name {CORNER LAYOUT_DEF FUNC_SDC PLATFORM_DIR PARASITICS_TCL CLOCK_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "ERROR: $name is not given"
    exit 2
  }
}

if { [catch { report } misses] } {
  puts "ERROR: $misses"
  exit 2
}
exit [expr {$misses > 0 ? 1 : 0}]
