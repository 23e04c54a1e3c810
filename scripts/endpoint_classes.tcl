# Setup slack by endpoint class

# Load a stage's database at the slow corner
set platform $::env(PLATFORM_DIR)
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
read_db $::env(CLASS_DB)
read_sdc $::env(CLASS_SDC)
source $::env(CLASS_PARASITICS)

# Time with the built tree after clock tree synthesis
set propagated [expr {$::env(CLASS_CLOCKS) eq "propagated"}]
if { $propagated } {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

proc worst { args } {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if { [llength $paths] == 0 } {
    return [list none -]
  }
  set path [lindex $paths 0]
  return [list [format %.1f [get_property $path slack]] \
    "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"]
}

set report [open $::env(CLASS_REPORT) w]
puts $report [format "# %s, %s clocks, setup at SS" [file tail $::env(CLASS_DB)] $::env(CLASS_CLOCKS)]
puts $report [format "%-34s %10s  %s" class worst_ps path]
proc row { report name result } {
  lassign $result slack path
  puts $report [format "%-34s %10s  %s" $name $slack $path]
  puts [format "Endpoint classes: %-34s %10s" $name $slack]
}

# Register data by clock pair
set gate_enables [get_pins -quiet */ENA]
set divider_enables [get_pins -quiet {u_clocks.u_gate_h.u_icg/ENA u_clocks.u_gate_dfi.u_icg/ENA}]
set data_ends [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH* || ref_name =~ DFF*"] -filter "name == D"]
foreach launch {clk_core clk_h clk_dfi} {
  foreach capture {clk_core clk_h clk_dfi} {
    row $report "data $launch -> $capture" [worst -from [get_clocks $launch] -to $data_ends -path_group $capture]
  }
}

# Gate enables, the divider gates apart
set divider_names [lmap pin $divider_enables { get_full_name $pin }]
set register_enables {}
foreach pin $gate_enables {
  if { [lsearch -exact $divider_names [get_full_name $pin]] < 0 } {
    lappend register_enables $pin
  }
}
row $report "register gate enables" [worst -to $register_enables]
row $report "divider gate enables" [worst -to $divider_enables]
row $report "div_sync" [worst -from [get_ports div_sync]]

# Ports by interface
foreach interface {media host axil} {
  row $report "inputs ${interface}_*" [worst -from [get_ports -filter "direction == input" ${interface}_*]]
  row $report "outputs ${interface}_*" [worst -to [get_ports -filter "direction == output" ${interface}_*]]
}

# Picker loop
set loop [get_cells -quiet {u_read_window.busy* u_write_window.busy* u_picker.*bus_free* \
  u_read_window.entry_valid* u_write_window.entry_valid* u_read_window.entry_free* u_write_window.entry_free*}]
row $report "picker loop" [worst -from $loop -to $loop]
row $report "all" [worst]
close $report
