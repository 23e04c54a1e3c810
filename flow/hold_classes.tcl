# Hold classes ahead of repair

# Name the class of a hold path from its endpoint and clocks
proc hold_class { path_end } {
  set end_pin [get_property $path_end endpoint]
  set start_pin [get_property $path_end startpoint]
  set end_clock [get_property $path_end endpoint_clock]
  set start_clock [get_property $path_end startpoint_clock]
  set end_name [get_full_name $end_pin]

  if { [get_property $end_pin is_port] } {
    return "output port"
  }
  if { [regexp {/SI$} $end_name] } {
    return "scan SI"
  }
  set end_cell [get_cells -of_objects $end_pin]
  if { [string match fakeram7_* [get_property [get_lib_cells -of_objects $end_cell] name]] } {
    return "SRAM pin"
  }
  if { [get_property $start_pin is_port] } {
    return "input port"
  }
  set start_name [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}]
  set end_name [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}]
  if { $start_name eq $end_name } {
    return "inside $end_name"
  }
  return "$start_name to $end_name"
}

# Count hold ends under the margin by class, for each scene and over all
proc report_hold_classes { stage } {
  set margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
  set report_file $::env(REPORTS_DIR)/hold_classes_$stage.rpt
  set report [open $report_file w]
  puts $report "stage $stage, hold ends under $margin ps"
  puts $report [format "%-12s %-22s %7s %10s  %s" scene class ends "worst ps" "worst path"]

  set all_ends {}
  foreach scene [get_scenes] {
    set scene_name [get_name $scene]
    set counts {}
    set worst {}
    set worst_path {}
    set paths [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach path_end $paths {
      set class [hold_class $path_end]
      set slack [get_property $path_end slack]
      set end_name [get_full_name [get_property $path_end endpoint]]
      dict incr counts $class
      dict set all_ends $end_name $class
      if { ![dict exists $worst $class] || $slack < [dict get $worst $class] } {
        dict set worst $class $slack
        dict set worst_path $class "[get_full_name [get_property $path_end startpoint]] -> $end_name"
      }
    }
    foreach class [lsort [dict keys $counts]] {
      puts $report [format "%-12s %-22s %7d %10.1f  %s" $scene_name $class [dict get $counts $class] \
        [dict get $worst $class] [dict get $worst_path $class]]
    }
    if { [dict size $counts] == 0 } {
      puts $report [format "%-12s %-22s %7d" $scene_name none 0]
    }
  }

  # Distinct ends over every scene, as repair sees them
  set totals {}
  dict for {end_name class} $all_ends {
    dict incr totals $class
  }
  foreach class [lsort [dict keys $totals]] {
    puts $report [format "%-12s %-22s %7d" all $class [dict get $totals $class]]
  }
  puts $report [format "%-12s %-22s %7d" all total [dict size $all_ends]]
  puts $report ""
  close $report
  puts "Hold classes: [dict size $all_ends] ends under $margin ps at $stage, in $report_file"
}
