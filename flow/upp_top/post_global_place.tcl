# After global placement: the top's own chains, then the scan enable tree over all of them
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]
