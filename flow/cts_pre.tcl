# Before the clock tree

set block [ord::get_db_block]

# Take the memories off their clock nets, so the tree builder puts them on
# no macro tree of their own. They go back on the register tree afterwards.
set ::macro_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if { $net == "NULL" } {
    continue
  }
  lappend ::macro_clocks [list [$inst getName] [$net getName]]
  $clock_pin disconnect
}
puts "Clock tree: [llength $::macro_clocks] macro clock pins set aside"

# Split register clock gates whose flops lie far apart, so that the tree
# needs at most one level of buffers below each gate
source [file join [file dirname [info script]] clock_gates.tcl]
split_spread_gates $::env(GATE_SPLIT_SPAN_UM) $::env(GATE_SPLIT_FLOPS)
