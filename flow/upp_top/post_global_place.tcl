# After global placement: the top's own chains, the scan enable tree over all of them,
# then buffers at the partition pins that drive top outputs
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]
source [file join [file dirname [info script]] pin_buffers.tcl]
