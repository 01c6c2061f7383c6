# Ports in a given order along one edge of the die

# Bus bits of a port, lowest index first: {bf_data[0] bf_data[1] ...} or {clk}.
proc port_bits {block base} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend bits [list -1 $name]
    } elseif {[regexp "^[string map {[ \\[ ] \\]} $base]\\\[(\\d+)\\\]$" $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {[llength $bits] == 0} {
    utl::error FLW 9101 "Port $base not found in [$block getName]."
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Places the named pins west to east (south, north) or south to north (west, east),
# evenly spaced on the routing tracks of a layer that runs across the edge.
proc place_edge_pins {edge names layer_name margin_um {depth_um 0.192}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set width [$layer getWidth]
  set depth [expr {round($depth_um * $dbu)}]
  set margin [expr {round($margin_um * $dbu)}]

  if {$edge in {south north}} {
    set low [expr {[$die xMin] + $margin}]
    set high [expr {[$die xMax] - $margin}]
    set grid [$block findTrackGrid $layer]
    set tracks [$grid getGridX]
  } else {
    set low [expr {[$die yMin] + $margin}]
    set high [expr {[$die yMax] - $margin}]
    set grid [$block findTrackGrid $layer]
    set tracks [$grid getGridY]
  }
  set tracks [lsort -integer -unique [lmap t $tracks { expr {$t >= $low && $t <= $high ? $t : [continue]} }]]
  set count [llength $names]
  if {$count > [llength $tracks]} {
    utl::error FLW 9102 "$count pins do not fit on [llength $tracks] $layer_name tracks of the $edge edge."
  }

  set step [expr {double([llength $tracks] - 1) / max($count - 1, 1)}]
  set index 0
  foreach name $names {
    set position [lindex $tracks [expr {round($index * $step)}]]
    switch $edge {
      south { set x $position; set y [expr {[$die yMin] + $depth / 2}]; set size [list $width $depth] }
      north { set x $position; set y [expr {[$die yMax] - $depth / 2}]; set size [list $width $depth] }
      west  { set x [expr {[$die xMin] + $depth / 2}]; set y $position; set size [list $depth $width] }
      east  { set x [expr {[$die xMax] - $depth / 2}]; set y $position; set size [list $depth $width] }
    }
    place_pin -pin_name $name -layer $layer_name \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -pin_size [list [expr {double([lindex $size 0]) / $dbu}] [expr {double([lindex $size 1]) / $dbu}]]
    incr index
  }
  utl::info FLW 9103 "Placed $count pins on the $edge edge on $layer_name."
}
