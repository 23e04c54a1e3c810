# Paths between the clocks

set report_lines {}
set misses {}

proc line { {text ""} } {
  global report_lines
  puts $text
  lappend report_lines $text
}

proc progress { text } {
  puts "crossings: $text"
  flush stdout
}

proc miss { text } {
  global misses
  lappend misses $text
}

proc need_file { path } {
  if { ![file readable $path] } {
    error "cannot read $path"
  }
  return $path
}

proc write_report { } {
  global report_lines
  set file [open $::env(CROSSING_REPORT) w]
  puts $file [join $report_lines "\n"]
  close $file
}

proc name_of { object } {
  if { ![regexp {^_[0-9a-f]+_p_\w+$} $object] } {
    return $object
  }
  if { [catch { get_full_name $object } name] } {
    return [get_name $object]
  }
  return $name
}

proc clock_name { clock } {
  if { $clock == "" || $clock == "NULL" } {
    return "-"
  }
  return [get_name $clock]
}

proc ps { time } {
  return [format "%.1f" $time]
}

# Copy a sequential Liberty without the condition on the clock gates' falling arc
# With the condition, a gate whose test enable is held at 1 passes no rising edge,
# and its registers are left unclocked in shift. Sign-off reads the gates the same way.
proc open_gate_copy { source target } {
  set input [open [need_file $source]]
  set output [open $target w]
  set dropped 0
  set after_fall 0
  while { [gets $input text] >= 0 } {
    if { $after_fall && [string first {when : "(ENA) + (!ENA * SE)";} $text] >= 0 } {
      incr dropped
      set after_fall 0
      continue
    }
    set after_fall [expr {[string first {timing_type : combinational_fall;} $text] >= 0}]
    puts $output $text
  }
  close $input
  close $output
  if { $dropped == 0 } {
    error "no conditional clock gate arc in $source"
  }
  return $dropped
}

# Split an exception's arguments into path arguments, flags and values
proc split_exception { arguments } {
  set path_keys {-from -rise_from -fall_from -to -rise_to -fall_to -through -rise_through -fall_through}
  set path {}
  set flags {}
  set values {}
  for { set index 0 } { $index < [llength $arguments] } { incr index } {
    set word [lindex $arguments $index]
    if { [lsearch -exact $path_keys $word] >= 0 } {
      incr index
      lappend path $word [lindex $arguments $index]
    } elseif { $word == "-comment" } {
      incr index
    } elseif { [string match -* $word] && ![string is double -strict $word] } {
      lappend flags $word
    } else {
      lappend values $word
    }
  }
  return [list $path $flags $values]
}

# Record exceptions as the constraints are read
# Path exceptions and clock groups are held back, so that the clock pairs can be
# counted without them first. Case analysis and disabled arcs act at once, since the
# port budgets read clock arrivals while the file is read.
set watched {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
  set_disable_timing set_case_analysis}
set held_back {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set exceptions {}

proc watch { command held } {
  rename ::$command ::crossing_real_$command
  proc ::$command { args } [string map [list COMMAND $command HELD $held] {
    set frame [info frame -1]
    set file [expr {[dict exists $frame file] ? [dict get $frame file] : "?"}]
    set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
    lappend ::exceptions [dict create command COMMAND file $file line $line arguments $args]
    if { !HELD } {
      uplevel 1 [linsert $args 0 ::crossing_real_COMMAND]
    }
  }]
}

# Read the comment lines right above a line of a file
proc reason_above { file line } {
  if { ![file readable $file] || $line < 2 } {
    return ""
  }
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set words {}
  for { set index [expr {$line - 2}] } { $index >= 0 } { incr index -1 } {
    set text [string trim [lindex $lines $index]]
    if { ![string match "#*" $text] } {
      break
    }
    set words [linsert $words 0 [string trim [string range $text 1 end]]]
  }
  # Drop a group label that heads the block
  set first [lindex $words 0]
  if { [llength $words] > 1 && [llength $first] <= 5 && ![string match {*.} $first] } {
    set words [lrange $words 1 end]
  }
  return [join $words " "]
}

proc source_line { file line } {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  return [string trim [lindex $lines [expr {$line - 1}]]]
}

# Collect the endpoints of every path from one clock to another
proc pair_ends { launch capture side } {
  return [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
    -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
}

# Read the launching and capturing edges of a pair's worst path from its report
proc pair_edges { launch capture side slack } {
  with_output_to_variable text [list report_checks -from [get_clocks $launch] -to [get_clocks $capture] \
    -path_delay $side -format full_clock -digits 3]
  set edges {}
  set reported ""
  foreach row [split $text "\n"] {
    if { [regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)} $row -> time clock] } {
      lappend edges [list $clock $time]
    }
    regexp {^\s*(-?[\d.]+)\s+slack \(} $row -> reported
  }
  if { [llength $edges] != 2 || $reported == "" } {
    error "cannot read the clock edges of $launch to $capture ($side) from its report"
  }
  if { abs($reported - $slack) > 0.01 } {
    error "the report of $launch to $capture ($side) shows slack $reported, not $slack"
  }
  return [expr {[lindex $edges 1 1] - [lindex $edges 0 1]}]
}

proc endpoint_names { ends } {
  return [lmap end $ends { get_full_name [get_property $end endpoint] }]
}

proc path_text { end } {
  return "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
}

# Count every pair, with its required time and worst path
proc measure_pairs { clocks with_paths } {
  set result {}
  foreach side {max min} {
    foreach launch $clocks {
      foreach capture $clocks {
        set ends [pair_ends $launch $capture $side]
        set entry [dict create count [llength $ends] names [endpoint_names $ends]]
        if { $with_paths && [llength $ends] > 0 } {
          set worst [lindex $ends 0]
          set slack [get_property $worst slack]
          dict set entry slack $slack
          dict set entry path [path_text $worst]
          dict set entry required [pair_edges $launch $capture $side $slack]
        }
        dict set result $side $launch $capture $entry
      }
    }
  }
  return $result
}

proc table { pairs side clocks } {
  line [format "%-9s %-9s %9s %13s %16s  %s" launch capture endpoints "required (ps)" "worst slack (ps)" "worst path"]
  foreach launch $clocks {
    foreach capture $clocks {
      set entry [dict get $pairs $side $launch $capture]
      if { [dict get $entry count] == 0 } {
        line [format "%-9s %-9s %9d %13s %16s  %s" $launch $capture 0 - - -]
        continue
      }
      line [format "%-9s %-9s %9d %13s %16s  %s" $launch $capture [dict get $entry count] \
        [ps [dict get $entry required]] [ps [dict get $entry slack]] [dict get $entry path]]
    }
  }
}

# Check that the pairs account for every endpoint the timer checks
proc reconcile { pairs side clocks } {
  set all [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
  set captured {}
  set unclocked 0
  set other 0
  foreach end $all {
    set launch [clock_name [get_property $end startpoint_clock]]
    set capture [clock_name [get_property $end endpoint_clock]]
    if { $launch == "-" } {
      incr unclocked
    } elseif { [lsearch -exact $clocks $capture] >= 0 && [lsearch -exact $clocks $launch] >= 0 } {
      dict lappend captured $capture [get_full_name [get_property $end endpoint]]
    } else {
      incr other
    }
  }
  set parts {}
  set pair_sum 0
  set union_sum 0
  foreach capture $clocks {
    set found {}
    foreach launch $clocks {
      set names [dict get $pairs $side $launch $capture names]
      incr pair_sum [llength $names]
      foreach name $names {
        dict set found $name 1
      }
    }
    set timer {}
    if { [dict exists $captured $capture] } {
      set timer [lsort -unique [dict get $captured $capture]]
    }
    if { [lsort [dict keys $found]] != $timer } {
      miss "$side: the pairs captured by $capture hold [dict size $found] endpoints, the timer checks [llength $timer]"
    }
    incr union_sum [dict size $found]
    lappend parts "$capture [dict size $found]"
  }
  set label [expr {$side == "max" ? "setup" : "hold"}]
  line "$label: [llength $all] path ends = [join $parts { + }] (by capturing clock) + $unclocked without a launching clock + $other other"
  line "       the pairs hold $pair_sum, so [expr {$pair_sum - $union_sum}] endpoints are reached from more than one clock"
  if { $other > 0 } {
    miss "$side: $other path ends lie outside the clocks of this mode"
  }
  if { [llength $all] != $union_sum + $unclocked + $other } {
    miss "$side: the path ends do not add up"
  }
}

# Find the paths and clock pairs that an exception covers
proc coverage { exception } {
  lassign [split_exception [dict get $exception arguments]] path flags
  set command [dict get $exception command]
  set side min_max
  if { $command == "set_max_delay" || "-setup" in $flags } {
    set side max
  }
  if { $command == "set_min_delay" || "-hold" in $flags } {
    set side [expr {$side == "max" ? "min_max" : "min"}]
  }
  set ends [find_timing_paths {*}$path -path_delay $side -unconstrained \
    -group_path_count 10000000 -endpoint_path_count 1]
  set pairs {}
  set endpoints {}
  foreach end $ends {
    set launch [clock_name [get_property $end startpoint_clock]]
    set capture [clock_name [get_property $end endpoint_clock]]
    set endpoint [get_full_name [get_property $end endpoint]]
    dict set pairs "$launch -> $capture" $endpoint 1
    dict set endpoints $endpoint 1
  }
  set crossing 0
  set counts {}
  dict for {pair names} $pairs {
    lassign $pair launch arrow capture
    if { $launch != "-" && $capture != "-" && $launch != $capture } {
      set crossing 1
    }
    dict set counts $pair [dict size $names]
  }
  return [list [dict keys $endpoints] $counts $crossing $side]
}

proc worst_under { exception } {
  lassign [split_exception [dict get $exception arguments]] path flags
  set command [dict get $exception command]
  set sides {max min}
  if { $command == "set_max_delay" || "-setup" in $flags } {
    set sides max
  } elseif { $command == "set_min_delay" || "-hold" in $flags } {
    set sides min
  }
  set words {}
  foreach side $sides {
    set label [expr {$side == "max" ? "setup" : "hold"}]
    set ends [find_timing_paths {*}$path -path_delay $side -sort_by_slack]
    if { [llength $ends] == 0 } {
      lappend words "$label none"
    } else {
      lappend words "$label [ps [get_property [lindex $ends 0] slack]] ps"
    }
  }
  return [join $words ", "]
}

# Count registers without a clock, and endpoints without a check
proc check_registers { } {
  set pins [all_registers -edge_triggered -clock_pins]
  set unclocked {}
  foreach pin $pins {
    if { [llength [get_property $pin clocks]] == 0 } {
      lappend unclocked [get_full_name $pin]
    }
  }
  set loose {}
  foreach side {max min} {
    foreach end [find_timing_paths -unconstrained -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
      if { [$end is_unconstrained] } {
        dict set loose [get_full_name [get_property $end endpoint]] 1
      }
    }
  }
  set loose [dict keys $loose]
  line "registers: [llength $pins] clock pins, [llength $unclocked] without a clock; [llength $loose] endpoints without a check"
  if { [llength $unclocked] > 0 } {
    miss "[llength $unclocked] register clock pins have no clock, such as [lindex $unclocked 0], so their paths are missing from the table"
  }
  if { [llength $loose] > 0 } {
    miss "[llength $loose] endpoints have no check, such as [lindex $loose 0]"
  }
}

proc object_text { arguments } {
  set words {}
  foreach word $arguments {
    if { [string match -* $word] && ![string is double -strict $word] } {
      lappend words $word
      continue
    }
    set names [lmap object $word { name_of $object }]
    if { [llength $names] > 6 } {
      set names [concat [lrange $names 0 5] "and [expr {[llength $names] - 6}] more"]
    }
    lappend words [join $names " "]
  }
  return [join $words " "]
}

proc run { } {
  global exceptions watched held_back misses
  foreach name {MODE CORNER NETLIST SPEF_DIR SDC CLOCKS PLATFORM_DIR CROSSING_REPORT CROSSING_WORK} {
    if { ![info exists ::env($name)] || $::env($name) == "" } {
      error "$name is not given"
    }
  }
  set mode $::env(MODE)
  set corner [string toupper $::env(CORNER)]
  if { [lsearch -exact {SS FF} $corner] < 0 } {
    error "CORNER must be SS or FF, not $corner"
  }
  set spef [need_file $::env(SPEF_DIR)/$corner.spef]
  set netlist [need_file $::env(NETLIST)]
  set sdc [need_file $::env(SDC)]
  set work $::env(CROSSING_WORK)
  file mkdir $work

  # Read the cell abstracts, so that the port budgets can tell the memories from the registers
  progress "$mode $corner: libraries"
  set platform $::env(PLATFORM_DIR)
  read_lef [need_file $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt {L R SL} {
    read_lef [need_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach macro {fakeram7_64x256 fakeram7_64x28} {
    read_lef [need_file $platform/lef/$macro.lef]
  }

  # Read the libraries of one corner
  set lib_dir $platform/lib/NLDM
  suppress_message STA 1212
  foreach vt {L R SL} {
    read_liberty [need_file $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz]
    read_liberty [need_file $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz]
    read_liberty [need_file $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz]
    read_liberty [need_file $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz]
    set sequential asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    open_gate_copy $lib_dir/$sequential $work/$sequential
    read_liberty $work/$sequential
  }
  # The memories have a typical view only, so it serves both corners
  foreach macro {fakeram7_64x256 fakeram7_64x28} {
    read_liberty [need_file $lib_dir/$macro.lib]
  }
  if { [sta::unit_scale time] < 0.99e-12 || [sta::unit_scale time] > 1.01e-12 } {
    error "the libraries' time unit is not 1 ps"
  }

  # Link the final netlist and its parasitics
  progress "$mode $corner: netlist and parasitics"
  read_verilog $netlist
  link_design trieste_mps
  read_spef $spef

  # Read the constraints with the built tree
  progress "$mode $corner: constraints"
  foreach command $watched {
    watch $command [expr {[lsearch -exact $held_back $command] >= 0}]
  }
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  # Read the parasitics again, since loads set by the constraints reach no net reduced before them
  read_spef $spef

  set clocks [lmap clock [lsort -command {apply {{a b} {
      expr {[get_property $a period] < [get_property $b period] ? -1 : [get_property $a period] > [get_property $b period]}
    }}} [all_clocks]] { get_name $clock }]
  if { [lsort $clocks] != [lsort $::env(CLOCKS)] } {
    error "the constraints declare the clocks {$clocks}, not {$::env(CLOCKS)}"
  }

  line "Clock paths of trieste_mps: $mode at $corner"
  line "netlist      $netlist"
  line "parasitics   $spef"
  line "constraints  $sdc"
  foreach name $clocks {
    set clock [get_clocks $name]
    set waveform [lmap time [$clock waveform] { ps [sta::time_sta_ui $time] }]
    set source [expr {[$clock is_generated] ? "generated on [name_of [lindex [$clock sources] 0]]" : "on port [name_of [lindex [$clock sources] 0]]"}]
    line [format "clock        %-9s period %s ps, edges at %s ps, %s" $name [ps [get_property $clock period]] [join $waveform " and "] $source]
  }
  line ""

  # Count the pairs without the path exceptions
  progress "$mode $corner: clock pairs without the path exceptions"
  set bare [measure_pairs $clocks 0]
  set covered {}
  foreach exception $exceptions {
    if { [dict get $exception command] in {set_case_analysis set_disable_timing set_clock_groups} } {
      lappend covered {}
      continue
    }
    lappend covered [coverage $exception]
  }

  # Apply them and measure
  # OpenSTA reads each calling command as a list, so the call is built as one.
  progress "$mode $corner: clock pairs with every exception"
  foreach exception $exceptions {
    set command [dict get $exception command]
    if { [lsearch -exact $held_back $command] >= 0 } {
      uplevel #0 [linsert [dict get $exception arguments] 0 ::crossing_real_$command]
    }
  }
  set pairs [measure_pairs $clocks 1]

  line "Setup"
  table $pairs max $clocks
  line ""
  line "Hold"
  table $pairs min $clocks
  line ""

  progress "$mode $corner: endpoints"
  line "Endpoints"
  reconcile $pairs max $clocks
  reconcile $pairs min $clocks
  check_registers
  line ""

  # Compare the counts, pair by pair
  line "Exceptions between the clocks"
  line [format "%-9s %-9s %15s %15s %15s %15s" launch capture "setup, bare" "setup, final" "hold, bare" "hold, final"]
  foreach launch $clocks {
    foreach capture $clocks {
      set counts {}
      foreach side {max min} {
        set before [dict get $bare $side $launch $capture count]
        set after [dict get $pairs $side $launch $capture count]
        lappend counts $before $after
        if { $after < $before } {
          set label [expr {$side == "max" ? "setup" : "hold"}]
          miss "$launch -> $capture: the exceptions leave [expr {$before - $after}] of $before endpoints untimed ($label)"
        }
      }
      line [format "%-9s %-9s %15d %15d %15d %15d" $launch $capture {*}$counts]
    }
  }
  line ""

  # List the exceptions of the mode
  line "Exceptions of $mode"
  if { [llength $exceptions] == 0 } {
    line "  none"
  }
  foreach exception $exceptions cover $covered {
    set command [dict get $exception command]
    set file [dict get $exception file]
    set where "[file tail $file]:[dict get $exception line]"
    line "  $where  [source_line $file [dict get $exception line]]"
    set reason [reason_above $file [dict get $exception line]]
    line "      reason    [expr {$reason == "" ? "none written" : $reason}]"
    line "      objects   [object_text [dict get $exception arguments]]"
    switch $command {
      set_case_analysis {
        line "      covers    a constant on the pins, which selects the mode"
      }
      set_disable_timing {
        line "      covers    the arcs named, which stay disabled in the bare count above"
      }
      set_clock_groups {
        set names {}
        foreach word [dict get $exception arguments] {
          foreach object $word {
            if { [regexp {_p_Clock$} $object] || [lsearch -exact $clocks $object] >= 0 } {
              lappend names [name_of $object]
            }
          }
        }
        set names [lsort -unique $names]
        line "      covers    every path among [join $names {, }]"
        if { [llength $names] > 1 } {
          miss "$where: $command removes the paths among [join $names {, }]"
        }
      }
      default {
        lassign $cover endpoints pair_counts crossing side
        set pair_text [lmap {pair count} $pair_counts { string cat "$pair ($count)" }]
        set example [expr {[llength $endpoints] > 0 ? ", such as [lindex $endpoints 0]" : ""}]
        line "      covers    [llength $endpoints] endpoints ($side)$example"
        line "      clocks    [expr {[llength $pair_text] > 0 ? [join $pair_text {, }] : "none"}] (launch -> capture, - for none)"
        line "      slack     [worst_under $exception]"
        if { $crossing } {
          line "      verdict   FAIL, between two clocks"
          miss "$where: $command covers paths between two clocks: [join $pair_text {, }]"
        } else {
          line "      verdict   not between two clocks"
        }
      }
    }
  }
  line ""

  foreach text $misses {
    line "FAIL  $text"
  }
  line "$mode $corner: [expr {[llength $misses] == 0 ? "PASS" : "FAIL"}], [llength $misses] misses"
  write_report
  return [llength $misses]
}

if { [catch { run } result] } {
  puts "ERROR: $result"
  if { [info exists ::env(CROSSING_DEBUG)] } {
    puts $::errorInfo
  }
  if { [info exists ::env(CROSSING_REPORT)] && $::env(CROSSING_REPORT) != "" } {
    line "ERROR: $result"
    write_report
  }
  exit 2
}
exit [expr {$result > 0 ? 1 : 0}]
