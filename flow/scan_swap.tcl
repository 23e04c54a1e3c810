# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

set scan_en_net [[$block findBTerm scan_en] getNet]
if { $scan_en_net == "NULL" } {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}

# Collect the rising-edge flops that have a scan twin. Flops with an
# asynchronous clear (the reset synchronizers) have none and stay plain.
set swaps {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $name -> drive vt] } {
    lappend swaps [list $inst SDFHx${drive}_ASAP7_75t_$vt QN]
  } elseif { [regexp {^DFFHQx4_ASAP7_75t_(L|R|SL)$} $name -> vt] } {
    lappend swaps [list $inst SDFHx4_ASAP7_75t_$vt Q]
  }
}

# Replace each flop by a new instance of the same name
set inverters 0
foreach swap $swaps {
  lassign $swap old master_name output
  set name [$old getName]
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    error "scan flop $master_name is not in the libraries"
  }
  set clock_net [[$old findITerm CLK] getNet]
  set data_net [[$old findITerm D] getNet]
  set out_net [[$old findITerm $output] getNet]
  odb::dbInst_destroy $old

  set new [odb::dbInst_create $block $master $name]
  [$new findITerm CLK] connect $clock_net
  [$new findITerm D] connect $data_net
  [$new findITerm SE] connect $scan_en_net

  # The scan flop gives only QN, so a flop with Q gets an inverter behind it
  if { $output == "QN" } {
    if { $out_net != "NULL" } {
      [$new findITerm QN] connect $out_net
    }
  } elseif { $out_net != "NULL" } {
    set inverted [odb::dbNet_create $block ${name}_qn]
    [$new findITerm QN] connect $inverted
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] ${name}_q_inv]
    [$inverter findITerm A] connect $inverted
    [$inverter findITerm Y] connect $out_net
    incr inverters
  }
}

# Connect the test enable of every clock gate but the two dividers
set divider_gates {u_clocks.u_gate_h.u_icg u_clocks.u_gate_dfi.u_icg}
set gates 0
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $divider_gates [$inst getName]] < 0 } {
    set test_pin [$inst findITerm SE]
    if { [$test_pin getNet] != $scan_en_net } {
      $test_pin disconnect
      $test_pin connect $scan_en_net
      incr gates
    }
  }
}

puts "Scan swap: [llength $swaps] flops, $inverters inverters added, $gates clock gates joined to scan_en"
