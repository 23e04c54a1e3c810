# Trieste-MPS speed grades

# Grade numbers in ps: the clk_core period, then the budgets outside the block
# of the media port, the host link and AXI4-Lite. clk_h and clk_dfi divide the
# period by 2 and 4. Every other figure of both modes follows from these.
set grades {
  900  {1111 1780 1110 1220}
  1000 {1000 1600 1000 1100}
}

# Take the grade from the environment, so that every tool that reads the
# constraints times the same grade
if { ![info exists ::env(GRADE)] || ![dict exists $grades $::env(GRADE)] } {
  error "GRADE must name a speed grade ([dict keys $grades])"
}
lassign [dict get $grades $::env(GRADE)] core_period media_budget host_budget axil_budget

# Setup uncertainty of each clock, 3% of its period
set core_setup_uncertainty [expr {round(0.03 * $core_period)}]
set h_setup_uncertainty [expr {round(0.03 * 2 * $core_period)}]
set dfi_setup_uncertainty [expr {round(0.03 * 4 * $core_period)}]
