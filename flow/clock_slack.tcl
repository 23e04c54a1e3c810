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

# Picker loop: the pair busy copies of the windows and the bus bits of the picker, back to themselves
set busy [get_cells -quiet {u_read_window.busy* u_write_window.busy* u_picker.*bus_free*}]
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
