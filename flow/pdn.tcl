# Power grid

# Connect supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Rails, straps and the top mesh
# The block is fed from bumps on the M9 straps. Each M9 strap pair repeats
# every 21.6 um, and feed points every 43.2 um in x and y (every second
# strap pair) are the ones to give the IR-drop analysis.
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {top} -layer {M7} -width {0.544} -spacing {0.096} -pitch {10.8} -offset {2.0}
add_pdn_stripe -grid {top} -layer {M8} -width {1.6} -spacing {1.04} -pitch {21.6} -offset {4.0}
add_pdn_stripe -grid {top} -layer {M9} -width {1.6} -spacing {1.04} -pitch {21.6} -offset {4.0}

# Via arrays above M6 stand apart by the spacing the rules ask for
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid {top} -layers {M7 M8}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid
# The memories have supply rails on M4. M5 straps over them take the
# rails up to the core grid.
define_pdn_grid -name {memories} -voltage_domains {CORE} -macro \
  -cells {fakeram7_64x256 fakeram7_64x28} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid {memories} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {1.0}
add_pdn_connect -grid {memories} -layers {M4 M5}
add_pdn_connect -grid {memories} -layers {M5 M6}
