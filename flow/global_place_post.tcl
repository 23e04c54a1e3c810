# After global placement

# Put each register clock gate beside its flops
source [file join [file dirname [info script]] clock_gates.tcl]
place_gates_at_sinks

source [file join [file dirname [info script]] scan_stitch.tcl]

# Add the spares once the chains are stitched, so that no chain takes a spare flop
source [file join [file dirname [info script]] spares.tcl]
