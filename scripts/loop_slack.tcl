# Picker loop slack

source [file dirname [info script]]/block_timing.tcl

need_env {LOOP_MARGIN_PS LOOP_REPORT}
load_block SS [need_file $::env(FUNC_SDC)] func $::env(LOOP_WORK)

# Loop registers: the windows' entry bits and pair busy copies, and the picker's bus bits
set patterns {
  u_read_window.entry_valid* u_write_window.entry_valid* u_read_window.entry_free* u_write_window.entry_free*
  u_read_window.busy* u_write_window.busy* u_picker.*bus_free*
}
# Registers keep the names that synthesis gives them, with a $_DFF suffix
set loop {}
foreach cell [get_cells -quiet $patterns] {
  if { [string match {*$_*DFF*} [get_full_name $cell]] } {
    lappend loop $cell
  }
}
if { [llength $loop] < 100 } {
  error "only [llength $loop] loop registers found"
}

# Report the worst setup path among them, and the worst into each kind of entry bit
set report [open $::env(LOOP_REPORT) w]
set status 0
set margin $::env(LOOP_MARGIN_PS)
proc worst { from to } {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if { [llength $paths] == 0 } {
    error "no path among the loop registers"
  }
  return [lindex $paths 0]
}
foreach {label ends} [list \
  "loop" $loop \
  "into entry_valid" [get_cells {u_read_window.entry_valid* u_write_window.entry_valid*}] \
  "into entry_free" [get_cells {u_read_window.entry_free* u_write_window.entry_free*}]] {
  set path [worst $loop $ends]
  set slack [expr {[get_property $path slack]}]
  set verdict [expr {$slack >= $margin ? "pass" : "FAIL"}]
  if { $slack < $margin } {
    set status 1
  }
  puts $report [format "%-18s %8.1f ps  %s  %s -> %s" $label $slack $verdict \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $report [format "loop slack: %d registers, margin %s ps, func at SS with %s: %s" [llength $loop] $margin \
  [file tail $::env(BLOCK_SPEF)] [expr {$status ? "FAIL" : "pass"}]]
close $report
puts [exec cat $::env(LOOP_REPORT)]
exit $status
