# Port reference arrivals of the block

source [file dirname [info script]]/block_timing.tcl

proc write_references { } {
  need_env {MODE CORNER SDC REFERENCE_OUT}
  set mode $::env(MODE)
  set corner [string toupper $::env(CORNER)]
  if { [lsearch -exact {SS FF} $corner] < 0 } {
    error "CORNER must be SS or FF, not $corner"
  }
  if { [lsearch -exact {func shift} $mode] < 0 } {
    error "MODE must be func or shift, not $mode"
  }
  set out $::env(REFERENCE_OUT)
  load_block $corner $::env(SDC) $mode [file rootname $out]_libs

  # Write one row for each clock. The figures keep 0.001 ps, since a top sets
  # its port delays from them and a minimum input delay rounded to 0.1 ps read
  # up to 0.05 ps more hold at the top than in the block.
  set rows {}
  dict for {clock figures} [port_references] {
    set row [format "%-6s %-6s %-9s" $mode $corner $clock]
    foreach key {input_max input_min output_max output_min} {
      set value [dict get $figures $key]
      if { $value != "-" } {
        set value [format %.3f $value]
      }
      append row [format " %10s" $value]
    }
    append row "  [dict get $figures register]"
    puts $row
    lappend rows $row
  }
  set file [open $out w]
  puts $file [join $rows "\n"]
  close $file
  puts "$mode $corner: [llength $rows] clocks written to $out"
}

if { [catch { write_references } message] } {
  puts "ERROR: $message"
  exit 2
}
exit 0
