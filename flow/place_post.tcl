# After global placement
# The spare flops join the scan chains, so the spares come first.
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
