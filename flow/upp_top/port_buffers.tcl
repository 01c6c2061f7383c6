# Port buffers in the south margin, ahead of global placement
source [file join [file dirname [info script]] regions.tcl]
top_port_buffers
