# Two blocks under one top

source [file dirname [info script]]/block_timing.tcl

need_env {PLATFORM_DIR PAIR_STEP PAIR_TOP WIDE_DIR WIDE_LEVEL TALL_DIR TALL_LEVEL}
set platform $::env(PLATFORM_DIR)
set step $::env(PAIR_STEP)
set sides [list wide $::env(WIDE_DIR) $::env(WIDE_LEVEL) tall $::env(TALL_DIR) $::env(TALL_LEVEL)]
set failed 0

proc fail { message } {
  puts "FAIL  $message"
  incr ::failed
}

# Name each block by the module of its netlist
proc module_name { netlist } {
  set file [open $netlist]
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*module\s+(\S+)\s*\(} $line -> name] } {
      close $file
      return $name
    }
  }
  close $file
  error "no module in $netlist"
}

set names {}
foreach {side dir level} $sides {
  dict set names $side [module_name [need_file $dir/$level.v]]
  puts "pair: $side block [dict get $names $side] from $dir/$level.*"
}
if { [dict get $names wide] == [dict get $names tall] } {
  fail "both netlists name the block [dict get $names wide]"
}

read_lef [need_file $platform/lef/asap7_tech_1x_201209.lef]

if { $step == "views" } {
  # Read both abstracts and all timing views
  foreach {side dir level} $sides {
    read_lef [need_file $dir/$level.lef]
    foreach view {slow fast shift_slow shift_fast} {
      read_liberty [need_file $dir/${level}_$view.lib]
    }
  }

  # Count each block's masters and Liberty cells
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      dict lappend masters [$master getName] [$lib getName]
    }
  }
  foreach {side dir level} $sides {
    set name [dict get $names $side]
    set found [expr {[dict exists $masters $name] ? [dict get $masters $name] : {}}]
    if { $found != [list $level] } {
      fail "LEF macro $name is defined by [llength $found] abstracts ($found), wanted by $level.lef alone"
    } else {
      puts "ok    LEF macro $name from $level.lef alone"
    }
    set cells [get_lib_cells -quiet */$name]
    set libraries [lsort [lmap cell $cells { file dirname [get_full_name $cell] }]]
    set wanted [lsort [lmap view {slow fast shift_slow shift_fast} { string cat ${level}_$view }]]
    if { $libraries != $wanted } {
      fail "Liberty cell $name is in [llength $libraries] libraries ($libraries), wanted $wanted"
    } else {
      puts "ok    Liberty cell $name in the 4 views of $level"
    }
  }
  read_verilog [need_file $::env(PAIR_TOP)]
  link_design pair_top

  # Check what each instance links to
  foreach {side dir level} $sides {
    set name [dict get $names $side]
    set inst [[ord::get_db_block] findInst u_$side]
    if { $inst == "NULL" } {
      fail "no instance u_$side in the top"
      continue
    }
    set master [$inst getMaster]
    set lib_cell [get_lib_cells -of_objects [get_cells u_$side]]
    if { [$master getName] != $name || [[$master getLib] getName] != $level } {
      fail "u_$side takes macro [$master getName] of [[$master getLib] getName].lef, wanted $name of $level.lef"
    } elseif { [get_full_name $lib_cell] != "${level}_slow/$name" } {
      fail "u_$side takes Liberty cell [get_full_name $lib_cell], wanted ${level}_slow/$name"
    } else {
      puts "ok    u_$side is $name, [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, [llength [$master getMTerms]] pins"
    }
  }
} elseif { $step == "netlists" } {
  # Read both netlists with the kit and the macros under the top
  foreach vt {R L SL} {
    read_lef [need_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach macro {fakeram7_64x256 fakeram7_64x28} {
    read_lef [need_file $platform/lef/$macro.lef]
  }
  set lib_dir $platform/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty [need_file $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz]
    }
    read_liberty [need_file $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz]
    read_liberty [need_file $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
  }
  foreach macro {fakeram7_64x256 fakeram7_64x28} {
    read_liberty [need_file $lib_dir/$macro.lib]
  }
  foreach {side dir level} $sides {
    read_verilog $dir/$level.v
  }
  read_verilog [need_file $::env(PAIR_TOP)]
  link_design -hier pair_top

  # Count the cells under each instance
  foreach {side dir level} $sides {
    set name [dict get $names $side]
    set inst [[ord::get_db_block] findModInst u_$side]
    if { $inst == "NULL" } {
      fail "no module instance u_$side in the top"
      continue
    }
    set module [$inst getMaster]
    set count [llength [$module getInsts]]
    if { [$module getName] != $name } {
      fail "u_$side is module [$module getName], wanted $name"
    } elseif { $count == 0 } {
      fail "u_$side holds no cells"
    } else {
      puts "ok    u_$side is module $name, $count cells under it"
    }
  }
} else {
  error "PAIR_STEP must be views or netlists, not $step"
}

if { $failed } {
  puts "pair read of the $step: $failed failed"
  exit 1
}
puts "pair read of the $step: passed"
