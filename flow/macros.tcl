# Macro placement

source [file join [file dirname [info script]] macro_plan.tcl]

set block [ord::get_db_block]

# Place and fix every macro of the plan
foreach entry [macro_plan] {
  lassign $entry instance x y orientation
  if { [$block findInst $instance] == "NULL" } {
    error "macro $instance is missing from the netlist"
  }
  place_macro -macro_name $instance -location [list $x $y] -orientation $orientation
  [$block findInst $instance] setPlacementStatus FIRM
  puts [format "Macro %-40s %9.3f %9.3f %s" $instance $x $y $orientation]
}

# Refuse a macro that the plan does not name
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst getPlacementStatus] != "FIRM" } {
    error "macro [$inst getName] has no place in the plan"
  }
}
