# Mode pins

# Lift the case analysis of the mode pins in every mode, and return the
# values for hold_mode_pins. The functional mode is left current.
proc free_mode_pins { {ports {scan_en scan_mode}} } {
  set held {}
  foreach mode [get_modes] {
    set_mode [get_name $mode]
    foreach port $ports {
      set value [sta::pin_case_logic_value [sta::find_pin $port]]
      if { $value in {0 1} } {
        lappend held [list [get_name $mode] $port $value]
        unset_case_analysis [get_ports $port]
      }
    }
  }
  set_mode func
  puts "Mode pins free: [join [lmap entry $held { format "%s %s=%s" {*}$entry }] {, }]"
  return $held
}

proc hold_mode_pins { held } {
  foreach entry $held {
    lassign $entry mode port value
    set_mode $mode
    set_case_analysis $value [get_ports $port]
  }
  set_mode func
}
