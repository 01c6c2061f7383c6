# Partitions in two rows of four around the spine, then the south-edge pins
source [file join [file dirname [info script]] geometry.tcl]

set geometry [top_geometry]
dict for {index inst} [top_partitions] {
  lassign [top_partition_place $geometry $index] column x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}
utl::info FLW 120 [format "spine %.3f um, column gap %.3f um, margins W %.3f E %.3f S %.3f N %.3f um" \
  [dict get $geometry spine] [dict get $geometry gap_x] [dict get $geometry x0] \
  [dict get $geometry east_margin] [dict get $geometry y_south] [dict get $geometry north_margin]]

source [file join [file dirname [info script]] pins.tcl]
