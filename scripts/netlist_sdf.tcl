# Routed delays and clock arrivals of the final netlist

set clocks {clk_core clk_h clk_dfi}

proc need_file { path } {
  if { ![file readable $path] } {
    error "cannot read $path"
  }
  puts "read  $path"
  return $path
}

proc ps { time } {
  return [expr {[sta::time_ui_sta $time] * 1e12}]
}

proc run { } {
  global clocks
  set platform $::env(PLATFORM_DIR)
  set corner [string toupper $::env(CORNER)]
  if { [lsearch -exact {SS FF} $corner] < 0 } {
    error "CORNER must be SS or FF, not $corner"
  }

  # Read the libraries of the corner
  set lib_dir $platform/lib/NLDM
  foreach vt {L R SL} {
    read_liberty [need_file $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz]
    read_liberty [need_file $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz]
    read_liberty [need_file $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz]
    read_liberty [need_file $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz]
    read_liberty [need_file $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
  }
  foreach macro {fakeram7_64x256 fakeram7_64x28} {
    read_liberty [need_file $lib_dir/$macro.lib]
  }

  # Read the netlist and the sign-off parasitics
  read_verilog [need_file $::env(NETLIST)]
  link_design $::env(DESIGN)
  set ::clock_tree_built 1
  read_sdc [need_file $::env(FUNC_SDC)]
  set_propagated_clock [all_clocks]
  # Take the derates off, so that the delays are the nominal ones of the corner
  unset_timing_derate
  read_spef [need_file $::env(SPEF)]

  # Write the delays
  write_sdf -digits 4 -no_timestamp -no_version $::env(SDF)
  puts "wrote $::env(SDF)"

  # Collect the arrival at every register clock pin
  set arrivals {}
  foreach name $clocks {
    dict set arrivals $name {}
  }
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if { [get_property [get_cells -of_objects $pin] is_macro] } {
      continue
    }
    set pin_clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if { [llength $pin_clocks] != 1 || [lsearch -exact $clocks [lindex $pin_clocks 0]] < 0 } {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    dict set arrivals [lindex $pin_clocks 0] [get_full_name $pin] [ps [expr {($early + $late) / 2.0}]]
  }

  # Probes stand on ungated leaves only, since a register behind a clock
  # gate does not rise while its gate is closed
  set ungated {}
  set file [open [need_file $::env(PROBE_UNGATED)]]
  foreach row [split [string trim [read $file]] "\n"] {
    lassign $row clock pin
    dict set ungated $pin $clock
  }
  close $file

  # Add the latest pin on an ungated leaf of each clock to the chosen ones
  set probes {}
  set file [open [need_file $::env(PROBES)]]
  foreach row [split [string trim [read $file]] "\n"] {
    set pin [lindex $row 2]
    if { ![dict exists $ungated $pin] || [dict get $ungated $pin] ne [lindex $row 0] } {
      error "probe $pin is on no ungated leaf of [lindex $row 0]"
    }
    lappend probes $row
  }
  close $file
  foreach name $clocks {
    set entries {}
    dict for {pin time} [dict get $arrivals $name] {
      if { [dict exists $ungated $pin] } {
        lappend entries $pin $time
      }
    }
    set entries [lsort -real -stride 2 -index 1 $entries]
    if { [llength $entries] == 0 } {
      error "$name reaches no register on an ungated leaf"
    }
    set latest [lindex $entries end-1]
    if { [lsearch -index 2 $probes $latest] < 0 } {
      lappend probes [list $name late $latest - -]
    }
  }

  # Write the testbench's probe table
  set table [open $::env(PROBE_TABLE) w]
  set include [open $::env(PROBE_INCLUDE) w]
  puts $include "localparam int PROBES = [llength $probes];"
  puts $include "wire \[PROBES-1:0\] probe_pin;"
  set clock_names {}
  set ends {}
  set pin_names {}
  set times {}
  puts [format "%-8s %-5s %8s  %s" clock end "ps at $corner" pin]
  set index 0
  foreach row $probes {
    lassign $row clock role pin distance depth
    if { ![dict exists $arrivals $clock $pin] } {
      error "no $clock arrival at $pin"
    }
    set arrival [dict get $arrivals $clock $pin]
    set instance [file dirname $pin]
    puts $include "assign probe_pin\[$index\] = dut.\\$instance .[file tail $pin];"
    lappend clock_names "\"$clock\""
    lappend ends "\"$role\""
    lappend pin_names "\"$pin\""
    lappend times [format %.1f $arrival]
    puts $table [format "%s %s %s %.1f %s %s" $clock $role $pin $arrival $distance $depth]
    puts [format "%-8s %-5s %8.1f  %s" $clock $role $arrival $pin]
    incr index
  }
  puts $include "string probe_clock \[PROBES\] = '{[join $clock_names {, }]};"
  puts $include "string probe_end \[PROBES\] = '{[join $ends {, }]};"
  puts $include "string probe_name \[PROBES\] = '{[join $pin_names {, }]};"
  puts $include "real probe_sta_ps \[PROBES\] = '{[join $times {, }]};"

  # Port budgets count from the mean clk_core arrival at the registers
  set core_times [dict values [dict get $arrivals clk_core]]
  set core_mean [expr {[tcl::mathop::+ {*}$core_times] / double([llength $core_times])}]
  puts $include [format "real core_arrival_ps = %.1f;" $core_mean]
  puts [format "mean clk_core arrival at the registers %.1f ps" $core_mean]
  close $include
  close $table
  puts "wrote $::env(PROBE_TABLE) and $::env(PROBE_INCLUDE)"
}

if { [catch run message] } {
  puts "ERROR: $message"
  exit 1
}
