# Sign-off delays for the hand-off views

source [file join [file dirname [info script]] .. scripts block_timing.tcl]

proc write_delays { } {
  need_env {CORNER HANDOFF_MODE HANDOFF_MODEL_SDC HANDOFF_SDF}
  set corner [string toupper $::env(CORNER)]
  set mode $::env(HANDOFF_MODE)
  set sdf $::env(HANDOFF_SDF)
  load_block $corner $::env(HANDOFF_MODEL_SDC) $mode [file rootname $sdf]_libs

  # List the cells on the nets of the ports
  set port_cells {}
  foreach port [get_ports *] {
    set net [get_nets -quiet [get_full_name $port]]
    foreach pin [get_pins -quiet -of_objects $net] {
      dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  if { [dict size $port_cells] == 0 } {
    error "no cell on a port net"
  }

  # Write every delay and check of the timer
  set whole [file rootname $sdf]_whole.sdf
  write_sdf -digits 4 -no_timestamp -no_version $whole

  # Leave out the port cells and the port nets. The view writer sweeps the
  # slews at the pins, and only its own delay calculation follows them there.
  set in [open $whole]
  set out [open $sdf w]
  set block {}
  set kept 0
  set dropped 0
  set wires 0
  while { [gets $in line] >= 0 } {
    if { [regexp {^ \(CELL\s*$} $line] || [regexp {^\)\s*$} $line] } {
      if { [llength $block] > 0 } {
        set name ""
        regexp {\(INSTANCE\s*([^)]*)\)} [lindex $block 2] -> name
        if { [dict exists $port_cells [string map {\\ {}} [string trim $name]]] } {
          incr dropped
        } else {
          puts $out [join $block "\n"]
          incr kept
        }
      }
      set block [list $line]
      if { [regexp {^\)} $line] } {
        puts $out $line
        set block {}
      }
      continue
    }
    if { [llength $block] == 0 } {
      puts $out $line
      continue
    }
    if { [regexp {^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)} $line -> from to]
         && ([string first / $from] < 0 || [string first / $to] < 0) } {
      incr wires
      continue
    }
    lappend block $line
  }
  close $in
  close $out
  file delete $whole
  if { $dropped == 0 || $wires == 0 } {
    error "no port cell or port net left out of $sdf"
  }
  puts "Hand-off delays: $kept cells in $sdf, $dropped port cells and $wires port net wires left out"
}

if { [catch { write_delays } message] } {
  puts "ERROR: $message"
  exit 2
}
exit 0
