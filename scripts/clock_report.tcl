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
  set untreed {}
  dict for {pin_name pin} $pins {
    set driver [clock_pin_driver $pin]
    if { ![is_tree_cell $driver] } {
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
    dict with sinks $clock {
      lappend $kind [list $pin_name [ps [expr {($early + $late) / 2.0}]]]
    }
  }

  set design_name [[ord::get_db_block] getName]
  line "Clock latency of $design_name at $corner"
  line "layout      $::env(LAYOUT_DEF)"
  line "parasitics  $parasitics"
  line "limits      insertion at SS [dict get $insertion_limit clk_core] ps on clk_core, [dict get $insertion_limit clk_h] ps on the divided clocks, skew $skew_limit ps, offset $offset_limit ps"
  line "pins        [expr {[dict size $pins] - [llength $macro_names]}] register clock pins, [llength $macro_names] memory clock pins, $unclocked without a clock, $mixed with several"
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
