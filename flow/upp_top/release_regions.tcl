# Regions off and new cells onto the supplies, ahead of legalization
source [file join [file dirname [info script]] regions.tcl]
top_release_regions
global_connect
