# Trieste-MPS synthesis margins

source [file join [file dirname [info script]] grades.sdc]

# Keep the core's register paths this far inside the clock at synthesis,
# so that the small drives go only to cones that keep the sign-off margin
# after layout: 75 ps at 900 MHz, which the spare reach rests on, and the
# picker loop's 40 ps at 1000 MHz. The other clocks and the ports keep the
# functional constraints, and the gate enables and div_sync, whose slack
# means nothing before the tree, are sized after it.
set synthesis_margins {
  900  75
  1000 40
}
set synthesis_margin [dict get $synthesis_margins $::env(GRADE)]
set_clock_uncertainty -setup [expr {$core_setup_uncertainty + $synthesis_margin}] [get_clocks clk_core]
