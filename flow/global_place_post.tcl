# After global placement

source [file join [file dirname [info script]] scan_stitch.tcl]

# Add the spares once the chains are stitched, so that no chain takes a spare flop
source [file join [file dirname [info script]] spares.tcl]
