# Slack by clock

# The caller names the stage in clock_report_stage
set report [open $::env(REPORTS_DIR)/${clock_report_stage}_clocks.rpt w]
puts $report [format "%-10s %10s %12s %8s %10s" clock worst_ps tns_ps failing hold_ps]

foreach clock {clk_core clk_h clk_dfi} {
  set worst [find_timing_paths -path_group $clock -corner slow -path_delay max -group_path_count 1]
  set failing [find_timing_paths -path_group $clock -corner slow -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set hold [find_timing_paths -path_group $clock -corner fast -path_delay min -group_path_count 1]
  set wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
  set hold_slack [expr {[llength $hold] ? [format %.1f [get_property [lindex $hold 0] slack]] : "none"}]
  set tns 0.0
  foreach end $failing {
    set tns [expr {$tns + [get_property $end slack]}]
  }
  puts $report [format "%-10s %10s %12.1f %8d %10s" $clock $wns $tns [llength $failing] $hold_slack]
}

# The shift mode, once the stage has defined it: clk_core alone, setup at
# the slow corner and hold at the fast one
set scene_names [lmap scene [get_scenes] { get_name $scene }]
if { [lsearch -exact $scene_names shift_slow] >= 0 && [lsearch -exact $scene_names shift_fast] >= 0 } {
  set worst [find_timing_paths -scenes shift_slow -path_delay max -group_path_count 1]
  set failing [find_timing_paths -scenes shift_slow -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  set hold [find_timing_paths -scenes shift_fast -path_delay min -group_path_count 1]
  set tns 0.0
  foreach end $failing {
    set tns [expr {$tns + [get_property $end slack]}]
  }
  puts $report [format "%-10s %10s %12.1f %8d %10s" "shift" \
    [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}] $tns [llength $failing] \
    [expr {[llength $hold] ? [format %.1f [get_property [lindex $hold 0] slack]] : "none"}]]
}

# Picker loop: the windows' entry bits and pair busy copies and the bus bits of the picker, back to themselves
set busy [get_cells -quiet {u_read_window.busy* u_write_window.busy* u_picker.*bus_free* \
  u_read_window.entry_valid* u_write_window.entry_valid* u_read_window.entry_free* u_write_window.entry_free*}]
set busy_flops {}
foreach cell $busy {
  if { [get_property $cell is_sequential] } {
    lappend busy_flops $cell
  }
}
if { [llength $busy_flops] > 0 } {
  set loop [find_timing_paths -from $busy_flops -to $busy_flops -corner slow -path_delay max -group_path_count 1]
  if { [llength $loop] > 0 } {
    set end [lindex $loop 0]
    puts $report [format "picker loop %d flops, slack %.1f ps, %s to %s" [llength $busy_flops] \
      [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  } else {
    puts $report "picker loop [llength $busy_flops] flops, no path among them"
  }
} else {
  puts $report "picker loop no busy flops found"
}
close $report

set report [open $::env(REPORTS_DIR)/${clock_report_stage}_clocks.rpt]
puts [read $report]
close $report

# Gating slack: the worst enable path into the register clock gates of
# each unit, setup at the slow corner and hold at the fast one. A gate's
# enable is checked at the gate's clock pin, ahead of its flops by the
# gate and the buffers below it.
source [file join [file dirname [info script]] clock_gates.tcl]

proc gate_unit { gate } {
  if { [regexp {^(u_[a-z_]+)\.} [$gate getName] -> unit] } {
    return $unit
  }
  # Gates that synthesis inferred at the top take the unit of most of their flops
  set counts [dict create]
  foreach sink [gate_sinks $gate] {
    if { [regexp {^\\?(u_[a-z_]+)\.} [[[lindex $sink 0] getInst] getName] -> unit] } {
      dict incr counts $unit
    }
  }
  if { [dict size $counts] == 0 } {
    return top
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

proc report_gating_slack { stage } {
  set units [dict create]
  set flops [dict create]
  foreach gate [register_gates] {
    set unit [gate_unit $gate]
    dict lappend units $unit [$gate getName]
    dict incr flops $unit [llength [gate_sinks $gate]]
  }
  foreach name $::divider_gates {
    dict lappend units "u_clocks (dividers)" $name
    dict set flops "u_clocks (dividers)" 0
  }
  set report [open $::env(REPORTS_DIR)/${stage}_gating.rpt w]
  puts $report [format "%-22s %5s %6s %9s %8s %9s  %s" unit gates flops setup_ps failing hold_ps "worst enable path (setup, slow corner)"]
  set total_gates 0
  set total_failing 0
  set worst_all ""
  dict for {unit names} $units {
    # Escape the brackets of a name once, whether the database holds them escaped or not
    set pins [get_pins -quiet [lmap name $names { regsub -all {([][])} "[string map {\\ ""} $name]/ENA" {\\\1} }]]
    if { [llength $pins] == 0 } {
      puts $report [format "%-22s %5d %6d %9s" $unit [llength $names] [dict get $flops $unit] "no pins"]
      continue
    }
    set worst [find_timing_paths -to $pins -corner slow -path_delay max -group_path_count 1]
    set failing [find_timing_paths -to $pins -corner slow -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set hold [find_timing_paths -to $pins -corner fast -path_delay min -group_path_count 1]
    set setup_slack none
    set path "no timed enable"
    if { [llength $worst] > 0 } {
      set end [lindex $worst 0]
      set setup_slack [format %.1f [get_property $end slack]]
      set path "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
      if { $worst_all == "" || $setup_slack < $worst_all } {
        set worst_all $setup_slack
      }
    }
    set hold_slack [expr {[llength $hold] ? [format %.1f [get_property [lindex $hold 0] slack]] : "none"}]
    puts $report [format "%-22s %5d %6d %9s %8d %9s  %s" $unit [llength $names] [dict get $flops $unit] \
      $setup_slack [llength $failing] $hold_slack $path]
    incr total_gates [llength $names]
    incr total_failing [llength $failing]
  }
  puts $report [format "gating: %d gates, %d enables failing setup at the slow corner, worst %s ps" \
    $total_gates $total_failing [expr {$worst_all == "" ? "none" : $worst_all}]]
  close $report
  set report [open $::env(REPORTS_DIR)/${stage}_gating.rpt]
  puts [read $report]
  close $report
}
report_gating_slack $clock_report_stage
