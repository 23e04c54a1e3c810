# Port timing of the block at the top

source [file dirname [info script]]/block_timing.tcl
source [file join [file dirname [info script]] .. constraints grades.sdc]

# The module, and the name of the grade's hand-off files
set design trieste_mps
need_env {HANDOFF_NAME}
set handoff_name $::env(HANDOFF_NAME)
set clocks {func {clk_core clk_h clk_dfi} shift {clk_core}}

# Port groups with the mode they are compared in, the clock and the budget in ps.
# The scan ports are compared in the shift mode alone, where every chain runs
# on clk_core, since the functional mode holds scan_out low. The top reads the
# views of the mode that it times.
set groups [subst {
  media_inputs  func  clk_dfi  $media_budget {-from {input media_*}}
  media_outputs func  clk_dfi  $media_budget {-to {output media_*}}
  host_inputs   func  clk_h    $host_budget {-from {input host_*}}
  host_outputs  func  clk_h    $host_budget {-to {output host_*}}
  axil_inputs   func  clk_h    $axil_budget {-from {input axil_*}}
  axil_outputs  func  clk_h    $axil_budget {-to {output axil_*}}
  div_sync      func  clk_core 500  {-from {input div_sync}}
  scan_inputs   shift clk_core 5000 {-from {input scan_in*}}
  scan_outputs  shift clk_core 5000 {-to {output scan_out*}}
  media_inputs  shift clk_core 5000 {-from {input media_*}}
  media_outputs shift clk_core 5000 {-to {output media_*}}
  host_inputs   shift clk_core 5000 {-from {input host_*}}
  host_outputs  shift clk_core 5000 {-to {output host_*}}
  axil_inputs   shift clk_core 5000 {-from {input axil_*}}
  axil_outputs  shift clk_core 5000 {-to {output axil_*}}
  div_sync      shift clk_core 5000 {-from {input div_sync}}
}]

# Hold margin in ps that the integration notes ask the top to add at every
# output. The top's derate reaches the views' clock-to-output arcs, which are
# written at nominal delay, but the arcs start from an ideal ramp at the clock
# pin and come from the layout tool's delay calculation, and they read up to
# 0.65 ps more hold at the top than the block does (scan_out[11]).
set output_hold_margin 1.0

proc group_ports { direction pattern } {
  return [get_ports -quiet -filter "direction == $direction" $pattern]
}

# Copy the block's name and ports from the head of its netlist into a top
# that only wires them through. The name is the set's own, which the tall
# set changes from the design's.
proc write_top { netlist path } {
  set block ""
  set ports {}
  set declarations {}
  set file [open $netlist]
  while { [gets $file line] >= 0 } {
    if { $block == "" } {
      regexp {^\s*module\s+(\S+)\s*\(} $line -> block
    } elseif { [regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name] } {
      lappend ports $name
      lappend declarations "  $direction $range$name;"
    } elseif { [regexp {^\s*wire\s} $line] } {
      break
    }
  }
  close $file
  if { $block == "" || [llength $ports] == 0 } {
    error "no module with ports in $netlist"
  }
  set out [open $path w]
  puts $out "module ${::design}_top ([join $ports {, }]);"
  puts $out [join $declarations "\n"]
  puts $out "  $block u_block ("
  puts $out [join [lmap name $ports { string cat "    .$name\($name\)" }] ",\n"]
  puts $out "  );"
  puts $out "endmodule"
  close $out
  puts "wrote $path, block $block, [llength $ports] ports"
}

# Mean register arrival of each clock at this corner, from the hand-off latency report
proc mean_arrivals { report corner } {
  set file [open $report]
  set text [read $file]
  close $file
  set section ""
  set means {}
  foreach line [split $text "\n"] {
    regexp {^Clock latency of \S+ at (\S+)} $line -> section
    if { $section == $corner && [regexp {^(\S+)\s+registers\s+\d+\s+\S+\s+(\S+)\s} $line -> clock mean] } {
      dict set means $clock $mean
    }
  }
  foreach clock [dict get $::clocks func] {
    if { ![dict exists $means $clock] || ![string is double -strict [dict get $means $clock]] } {
      error "no mean arrival of $clock at $corner in $report"
    }
  }
  return $means
}

# Reference arrivals of each clock in one mode and corner, from the hand-off reference report
proc reference_arrivals { report mode corner } {
  set file [open $report]
  set text [read $file]
  close $file
  set references {}
  foreach line [split $text "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if { [llength $words] != 8 || [lindex $words 0] != $mode || [lindex $words 1] != $corner } {
      continue
    }
    set figures [lrange $words 3 6]
    if { [lsearch -not -regexp $figures {^(-|-?[0-9]+(\.[0-9]+)?)$}] >= 0 } {
      continue
    }
    dict set references [lindex $words 2] [dict create register [lindex $words 7] \
      {*}[concat {*}[lmap key {input_max input_min output_max output_min} value $figures { list $key $value }]]]
  }
  foreach clock [dict get $::clocks $mode] {
    if { ![dict exists $references $clock] } {
      error "no reference arrival of $clock in $mode at $corner in $report"
    }
  }
  return $references
}

# The block as a cell of its hand-off views, under a top that drives its ports
proc load_top { corner mode work } {
  need_env {HANDOFF_DIR}
  set view [dict get {SS slow FF fast} $corner]
  if { $mode == "shift" } {
    set view shift_$view
  }
  set handoff $::env(HANDOFF_DIR)
  set platform $::env(PLATFORM_DIR)
  read_lef [need_file $platform/lef/asap7_tech_1x_201209.lef]
  read_lef [need_file $handoff/$::handoff_name.lef]
  read_liberty [need_file $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz]
  read_liberty [need_file $handoff/${::handoff_name}_$view.lib]
  set means [mean_arrivals [need_file $handoff/${::handoff_name}_clock_latency.txt] $corner]
  set references [reference_arrivals [need_file $handoff/${::handoff_name}_port_reference.txt] $mode $corner]
  write_top [need_file $handoff/$::handoff_name.v] $work/${::design}_top.v
  read_verilog $work/${::design}_top.v
  link_design ${::design}_top

  if { $mode == "func" } {
    # Name the divided clocks at the clk_core port, with the edges that the
    # block's dividers take from it. The view times every port against the
    # clk_core pin, so a path between two of these names is an artefact of
    # the view and is cut by the groups.
    set high [expr {$::core_period / 2.0}]
    create_clock -name clk_core -period $::core_period [get_ports clk_core]
    create_clock -name clk_h -period [expr {2 * $::core_period}] -waveform [list 0 $high] -add [get_ports clk_core]
    create_clock -name clk_dfi -period [expr {4 * $::core_period}] -waveform [list 0 $high] -add [get_ports clk_core]
    set_clock_groups -logically_exclusive -group clk_core -group clk_h -group clk_dfi
    set_clock_uncertainty -setup $::core_setup_uncertainty [get_clocks clk_core]
    set_clock_uncertainty -setup $::h_setup_uncertainty [get_clocks clk_h]
    set_clock_uncertainty -setup $::dfi_setup_uncertainty [get_clocks clk_dfi]
    set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_h clk_dfi}]
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
  } else {
    create_clock -name clk_core -period 10000 [get_ports clk_core]
    set_clock_uncertainty -setup 300 [get_clocks clk_core]
    set_clock_uncertainty -hold 10 [get_clocks clk_core]
    set_case_analysis 1 [get_ports {scan_mode scan_en}]
  }
  set_propagated_clock [all_clocks]

  # Set the drive and load as the block does
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 5 [all_outputs]

  # Derate the top by the block's 5%, as the block's constraints derate the
  # block. That reaches the view's delay arcs (the view holds its setup and
  # hold arcs with the derates already in, but its clock to output arcs at
  # nominal delay) and the driving cells at the ports, whose delay the
  # block's own timing derates too.
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05

  # Count each budget from the block's reference arrival. The block counts
  # from a register's clock arrival, while the top's clock edge is the one
  # at the clk_core port.
  foreach {group group_mode clock budget selection} $::groups {
    if { $group_mode != $mode } {
      continue
    }
    set reference [dict get $references $clock]
    foreach {option spec} $selection {
      set ports [group_ports {*}$spec]
      set kind [expr {$option == "-from" ? "input" : "output"}]
      if { [dict get $reference ${kind}_max] == "-" || [dict get $reference ${kind}_min] == "-" } {
        error "no $kind reference arrival of $clock in $mode at $corner"
      }
      if { $option == "-from" } {
        set_input_delay -clock $clock -max [expr {$budget + [dict get $reference input_max]}] $ports
        set_input_delay -clock $clock -min [dict get $reference input_min] $ports
      } else {
        set_output_delay -clock $clock -max [expr {$budget - [dict get $reference output_max]}] $ports
        set_output_delay -clock $clock -min [expr {-[dict get $reference output_min] - $::output_hold_margin}] $ports
      }
    }
  }
  puts [format "%-8s %-5s %-6s %9s %9s %10s %10s %9s" clock mode corner "input max" "input min" "output max" "output min" "mean"]
  dict for {clock reference} $references {
    set mean [expr {$mode == "func" ? [format %.1f [dict get $means $clock]] : "-"}]
    puts [format "%-8s %-5s %-6s %9s %9s %10s %10s %9s" $clock $mode $corner \
      {*}[lmap key {input_max input_min output_max output_min} { dict get $reference $key }] $mean]
  }
}

# Worst slack of a group, in ps
proc group_slack { selection side } {
  set worst ""
  foreach {option spec} $selection {
    set ports [group_ports {*}$spec]
    if { [llength $ports] == 0 } {
      error "no port matches $spec"
    }
    foreach path [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if { $worst == "" || $slack < $worst } {
        set worst $slack
      }
    }
  }
  if { $worst == "" } {
    error "no timed path $selection"
  }
  return $worst
}

# Number of cell pins that the net of an input port drives
proc port_loads { port } {
  set net [get_nets -quiet [get_full_name $port]]
  if { [llength $net] != 1 } {
    error "no net of port [get_full_name $port]"
  }
  return [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
}

# Worst hold slack of each port of this mode's groups, in ps, as rows of group,
# port and slack. A port without a timed hold path reads "-": at the top a
# pin of the view without a hold arc, in the block an input that loads nothing.
proc port_hold_slacks { mode side } {
  set rows {}
  foreach {group group_mode clock budget selection} $::groups {
    if { $group_mode != $mode } {
      continue
    }
    foreach {option spec} $selection {
      foreach port [group_ports {*}$spec] {
        set slack [get_property $port slack_min]
        if { $side == "block" && [lindex $spec 0] == "input" && [port_loads $port] == 0 } {
          set slack -
        } elseif { ![string is double -strict $slack] || abs($slack) > 1e20 } {
          set slack -
        } else {
          set slack [format %.3f $slack]
        }
        lappend rows [join [list $group [get_full_name $port] $slack] "\t"]
      }
    }
  }
  return $rows
}

proc check { } {
  need_env {TOP_CHECK_SIDE TOP_CHECK_MODE CORNER PLATFORM_DIR TOP_CHECK_OUT}
  set side $::env(TOP_CHECK_SIDE)
  set mode $::env(TOP_CHECK_MODE)
  set corner [string toupper $::env(CORNER)]
  if { [lsearch -exact {SS FF} $corner] < 0 } {
    error "CORNER must be SS or FF, not $corner"
  }
  if { ![dict exists $::clocks $mode] } {
    error "TOP_CHECK_MODE must be func or shift, not $mode"
  }
  set out $::env(TOP_CHECK_OUT)
  set work [file rootname $out]
  file mkdir $work
  switch $side {
    block {
      set sdc_name [dict get {func FUNC_SDC shift SHIFT_SDC} $mode]
      need_env $sdc_name
      load_block $corner $::env($sdc_name) $mode $work
      dict for {clock reference} [port_references] {
        puts [format "reference of %-8s in %s at %s: input %s / %s, output %s / %s, %s" $clock $mode $corner \
          {*}[lmap key {input_max input_min output_max output_min register} { dict get $reference $key }]]
      }
    }
    top { load_top $corner $mode $work }
    default { error "TOP_CHECK_SIDE must be top or block, not $side" }
  }

  # Measure each group of this mode
  set lines [list "# $side $mode $corner"]
  puts [format "%-14s %10s %10s" group setup hold]
  foreach {group group_mode clock budget selection} $::groups {
    if { $group_mode != $mode } {
      continue
    }
    set setup [group_slack $selection max]
    set hold [group_slack $selection min]
    puts [format "%-14s %10.1f %10.1f" $group $setup $hold]
    lappend lines [format "%s\t%.2f\t%.2f" $group $setup $hold]
  }
  set file [open $out w]
  puts $file [join $lines "\n"]
  close $file
  puts "$side $mode $corner: slacks written to $out"

  # Hold of each port. The block's credit for the clock path that the
  # reference register shares with the capturing register is left out, since
  # a view can't carry it, so that the view's own error shows port by port.
  if { $side == "block" } {
    sta::set_crpr_enabled 0
  }
  set rows [port_hold_slacks $mode $side]
  set ports_out [file rootname $out]_ports.tsv
  set file [open $ports_out w]
  puts $file "# $side $mode $corner hold by port[expr {$side == "block" ? ", without clock reconvergence credit" : ""}]"
  puts $file [join $rows "\n"]
  close $file
  puts "$side $mode $corner: hold of [llength $rows] ports written to $ports_out"
}

if { [catch { check } message] } {
  puts "ERROR: $message"
  exit 2
}
exit 0
