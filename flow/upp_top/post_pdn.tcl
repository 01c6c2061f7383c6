# After the grid: supply pins at the bumps, then the spine regions
source [file join [file dirname [info script]] bump_pins.tcl]
top_bump_pins
source [file join [file dirname [info script]] regions.tcl]
top_spine_regions
