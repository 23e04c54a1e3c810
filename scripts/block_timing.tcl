# Block timing session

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

# Copy a Liberty file without the conditional clock arcs of its clock gates.
# Once an enable or test pin of such a gate is held at 1, the timer takes
# the conditional falling arc alone and drops the plain arc, so no rising
# clock edge passes the gate.
proc open_gate_copy { source target } {
  set in [open $source]
  set out [open $target w]
  set cell ""
  set held {}
  set depth 0
  set removed 0
  while { [gets $in line] >= 0 } {
    regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell
    if { [llength $held] == 0 && [string match ICG* $cell] && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line] } {
      set held [list $line]
      set depth 1
      continue
    }
    if { [llength $held] > 0 } {
      lappend held $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if { $depth == 0 } {
        set text [join $held "\n"]
        if { [regexp {timing_type\s*:\s*combinational_(rise|fall)\s*;} $text] && [regexp {\ywhen\s*:} $text] } {
          incr removed
        } else {
          puts $out $text
        }
        set held {}
      }
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  if { $removed == 0 } {
    error "no conditional clock gate arc in $source"
  }
  return $removed
}

# The block alone, from its routed netlist and parasitics, with the
# constraints of one mode
proc load_block { corner sdc mode work } {
  need_env {BLOCK_NETLIST BLOCK_SPEF PLATFORM_DIR}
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
    set sequential [need_file $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
    # The shift mode holds the divider gates open, so read their plain arcs only
    if { $mode == "shift" } {
      file mkdir $work
      set copy $work/[file tail $sequential]
      puts "drop  [open_gate_copy $sequential $copy] conditional clock gate arcs into $copy"
      set sequential $copy
    }
    read_liberty $sequential
  }
  # The SRAMs have a typical view only, which serves both corners
  foreach macro {fakeram7_64x256 fakeram7_64x28} {
    read_liberty [need_file $lib_dir/$macro.lib]
  }
  read_verilog [need_file $::env(BLOCK_NETLIST)]
  link_design trieste_mps
  read_spef [need_file $::env(BLOCK_SPEF)]

  set ::clock_tree_built 1
  read_sdc [need_file $sdc]
  set_propagated_clock [all_clocks]
}

# Reference arrivals of each clock's port budgets, in ps: the late and early
# arrival at the register that the constraints chose, which inputs count
# from, and the arrival that the worst output path of each side counts from.
# A clock without a timed output has no output figures.
proc port_references { } {
  set references {}
  foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if { $at < 0 } {
      error "$clock has no reference register"
    }
    set pin [lindex $words $at+1]
    dict set references $clock register [get_full_name $pin]
    dict set references $clock input_max [get_property $pin arrival_max_rise]
    dict set references $clock input_min [get_property $pin arrival_min_rise]
  }
  foreach side {max min} {
    foreach path [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set clock [get_name [get_property $path endpoint_clock]]
      dict set references $clock output_$side [expr {[sta::time_sta_ui [$path target_clk_delay]]}]
    }
  }
  dict for {clock figures} $references {
    foreach key {input_max input_min output_max output_min} {
      if { ![dict exists $figures $key] } {
        dict set references $clock $key -
      } elseif { ![string is double -strict [dict get $figures $key]] } {
        error "no $key reference of $clock"
      }
    }
  }
  return $references
}
