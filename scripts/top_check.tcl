# Port timing of the block at the top

set design trieste_mps
set clocks {clk_core clk_h clk_dfi}

# Port groups as the functional constraints set them, with the clock and the budget in ps
set groups {
  media_inputs  clk_dfi  1780 {-from {input media_*}}
  media_outputs clk_dfi  1780 {-to {output media_*}}
  host_inputs   clk_h    1110 {-from {input host_*}}
  host_outputs  clk_h    1110 {-to {output host_*}}
  axil_inputs   clk_h    1220 {-from {input axil_*}}
  axil_outputs  clk_h    1220 {-to {output axil_*}}
  div_sync      clk_core 500  {-from {input div_sync}}
  scan          clk_core 555  {-from {input scan_in*} -to {output scan_out*}}
}

proc need_file { path } {
  if { ![file readable $path] } {
    error "cannot read $path"
  }
  puts "read  $path"
  return $path
}

proc need_env { names } {
  foreach name $names {
    if { ![info exists ::env($name)] || $::env($name) == "" } {
      error "$name is not given"
    }
  }
}

proc group_ports { direction pattern } {
  return [get_ports -quiet -filter "direction == $direction" $pattern]
}

# Copy the block's ports from the head of its netlist into a top that only wires them through
proc write_top { netlist path } {
  set ports {}
  set declarations {}
  set file [open $netlist]
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name] } {
      lappend ports $name
      lappend declarations "  $direction $range$name;"
    } elseif { [regexp {^\s*wire\s} $line] } {
      break
    }
  }
  close $file
  if { [llength $ports] == 0 } {
    error "no ports in $netlist"
  }
  set out [open $path w]
  puts $out "module ${::design}_top ([join $ports {, }]);"
  puts $out [join $declarations "\n"]
  puts $out "  $::design u_block ("
  puts $out [join [lmap name $ports { string cat "    .$name\($name\)" }] ",\n"]
  puts $out "  );"
  puts $out "endmodule"
  close $out
  puts "wrote $path, [llength $ports] ports"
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
  foreach clock $::clocks {
    if { ![dict exists $means $clock] || ![string is double -strict [dict get $means $clock]] } {
      error "no mean arrival of $clock at $corner in $report"
    }
  }
  return $means
}

# The block alone, from its routed netlist and parasitics, with its own constraints
proc load_block { corner } {
  need_env {BLOCK_NETLIST BLOCK_SPEF FUNC_SDC}
  set platform $::env(PLATFORM_DIR)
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
  # The SRAMs have a typical view only, which serves both corners
  foreach macro {fakeram7_64x256 fakeram7_64x28} {
    read_liberty [need_file $lib_dir/$macro.lib]
  }
  read_verilog [need_file $::env(BLOCK_NETLIST)]
  link_design $::design
  read_spef [need_file $::env(BLOCK_SPEF)]

  set ::clock_tree_built 1
  read_sdc [need_file $::env(FUNC_SDC)]
  set_propagated_clock [all_clocks]
}

# The block as a cell of its hand-off views, under a top that drives its ports
proc load_top { corner work } {
  need_env {HANDOFF_DIR}
  set view [dict get {SS slow FF fast} $corner]
  set handoff $::env(HANDOFF_DIR)
  set platform $::env(PLATFORM_DIR)
  read_lef [need_file $platform/lef/asap7_tech_1x_201209.lef]
  read_lef [need_file $handoff/$::design.lef]
  read_liberty [need_file $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz]
  read_liberty [need_file $handoff/${::design}_$view.lib]
  set means [mean_arrivals [need_file $handoff/${::design}_clock_latency.txt] $corner]
  write_top [need_file $handoff/$::design.v] $work/${::design}_top.v
  read_verilog $work/${::design}_top.v
  link_design ${::design}_top

  # Name the divided clocks at the clk_core port, with the edges that the
  # block's dividers take from it. The view times every port against the
  # clk_core pin, so a path between two of these names is an artefact of the
  # view and is cut by the groups.
  create_clock -name clk_core -period 1111 [get_ports clk_core]
  create_clock -name clk_h -period 2222 -waveform {0 555.5} -add [get_ports clk_core]
  create_clock -name clk_dfi -period 4444 -waveform {0 555.5} -add [get_ports clk_core]
  set_clock_groups -logically_exclusive -group clk_core -group clk_h -group clk_dfi
  set_propagated_clock [all_clocks]

  # Set the uncertainty, modes, drive and load as the block does
  set_clock_uncertainty -setup 33 [get_clocks clk_core]
  set_clock_uncertainty -setup 67 [get_clocks clk_h]
  set_clock_uncertainty -setup 133 [get_clocks clk_dfi]
  set_clock_uncertainty -hold 10 [get_clocks $::clocks]
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 5 [all_outputs]

  # Shift each budget by its clock's mean register arrival in the block.
  # The block counts its budgets from there, while the top's clock edge is
  # the one at the clk_core port.
  foreach {group clock budget selection} $::groups {
    set mean [dict get $means $clock]
    foreach {option spec} $selection {
      set ports [group_ports {*}$spec]
      if { $option == "-from" } {
        set_input_delay -clock $clock -max [expr {$budget + $mean}] $ports
        set_input_delay -clock $clock -min $mean $ports
      } else {
        set_output_delay -clock $clock -max [expr {$budget - $mean}] $ports
        set_output_delay -clock $clock -min [expr {-$mean}] $ports
      }
    }
  }
  dict for {clock mean} $means {
    puts [format "mean arrival of %-8s %6.1f ps at %s" $clock $mean $corner]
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

proc check { } {
  need_env {TOP_CHECK_SIDE CORNER PLATFORM_DIR TOP_CHECK_OUT}
  set side $::env(TOP_CHECK_SIDE)
  set corner [string toupper $::env(CORNER)]
  if { [lsearch -exact {SS FF} $corner] < 0 } {
    error "CORNER must be SS or FF, not $corner"
  }
  set out $::env(TOP_CHECK_OUT)
  file mkdir [file dirname $out]
  switch $side {
    block { load_block $corner }
    top { load_top $corner [file dirname $out] }
    default { error "TOP_CHECK_SIDE must be top or block, not $side" }
  }

  # Measure each group
  set lines [list "# $side $corner"]
  puts [format "%-14s %10s %10s" group setup hold]
  foreach {group clock budget selection} $::groups {
    set setup [group_slack $selection max]
    set hold [group_slack $selection min]
    puts [format "%-14s %10.1f %10.1f" $group $setup $hold]
    lappend lines [format "%s\t%.2f\t%.2f" $group $setup $hold]
  }
  set file [open $out w]
  puts $file [join $lines "\n"]
  close $file
  puts "$side $corner: slacks written to $out"
}

if { [catch { check } message] } {
  puts "ERROR: $message"
  exit 2
}
exit 0
