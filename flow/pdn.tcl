# Power grid

# Connect supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Rails, straps and the top mesh
# M7 and M8 straps stand twice as dense as M9, so that the current of a
# memory reaches the mesh within 5.4 um. The block is fed from bumps on
# the M9 straps. Each M9 strap pair repeats
# every 21.6 um, and feed points every 43.2 um in x and y (every second
# strap pair) are the ones to give the IR-drop analysis.
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {top} -layer {M7} -width {0.544} -spacing {0.096} -pitch {5.4} -offset {2.0}
add_pdn_stripe -grid {top} -layer {M8} -width {1.6} -spacing {1.04} -pitch {10.8} -offset {4.0}
add_pdn_stripe -grid {top} -layer {M9} -width {1.6} -spacing {1.04} -pitch {21.6} -offset {4.0}

# Via arrays above M6 stand apart by the spacing the rules ask for
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid {top} -layers {M7 M8}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids
# The memories have supply rails on M4. M5 straps over them take the
# rails up to the core grid's M6.
define_pdn_grid -name {buffers} -voltage_domains {CORE} -macro \
  -cells {fakeram7_64x256} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid {buffers} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {1.0}
add_pdn_connect -grid {buffers} -layers {M4 M5}
add_pdn_connect -grid {buffers} -layers {M5 M6}

# Each queue memory draws 2 mW through an outline of 14.6 x 6 um. Dense
# M5 and M6 straps of its own take that to the core grid's M7, because
# with a single M6 strap over it the static drop there was 5.5%.
define_pdn_grid -name {queues} -voltage_domains {CORE} -macro \
  -cells {fakeram7_64x28} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid {queues} -layer {M5} -width {0.12} -spacing {0.072} -pitch {1.35} -offset {1.0}
add_pdn_stripe -grid {queues} -layer {M6} -width {0.288} -spacing {0.096} -pitch {1.08} -offset {0.3}
add_pdn_connect -grid {queues} -layers {M4 M5}
add_pdn_connect -grid {queues} -layers {M5 M6}
add_pdn_connect -grid {queues} -layers {M6 M7} -cut_pitch {0.34 0.08}
