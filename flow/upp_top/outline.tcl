# Die and core of the top from the partition abstract, for the flow's configuration:
# tclsh outline.tcl LEF CHANNEL SIDE SOUTH NORTH prints DIE_AREA then CORE_AREA
namespace eval utl {
  proc error {tool id message} {
    puts stderr "\[ERROR $tool-$id\] $message"
    exit 1
  }
}
source [file join [file dirname [info script]] geometry.tcl]

lassign $argv lef channel side south north
set size {}
set file [open $lef]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
    set current $macro
  }
  if {[info exists current] && $current eq "upp_part" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
    set size [list $width $height]
    break
  }
}
close $file
if {$size eq ""} {
  utl::error FLW 105 "$lef has no SIZE for upp_part"
}

set geometry [top_outline {*}$size $channel $side $south $north]
set die_w [format %.3f [dict get $geometry die_w]]
set die_h [format %.3f [dict get $geometry die_h]]
set row [expr {$::top_grid_y}]
puts [list 0 0 $die_w $die_h 0 $row $die_w [format %.3f [expr {$die_h - $row}]]]
