# After global routing

source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] mode_pins.tcl]

# Repair slew with the mode pins free as well. The repairs skip nets under
# case analysis, which leaves out the scan_en tree, but sign-off holds
# those nets to the slew limit too.
global_route -start_incremental
set held [free_mode_pins]
estimate_parasitics -global_routing
repair_design_helper

# Give the ports back the buffers that the repairs took
keep_port_buffers

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_ports.rpt

# Report slew with the mode pins free, then hold them again
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
hold_mode_pins $held
