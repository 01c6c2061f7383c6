# Floorplan gate after detailed placement: partitions as planned and channels as built.
# Constraints, macros and supplies are checked by flow/common/check_place.tcl.
source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Partitions: placed as planned, inside the die, apart
set geometry [top_geometry]
set die [$block getDieArea]
set boxes {}
dict for {index inst} [top_partitions] {
  lassign [top_partition_place $geometry $index] column x y orient
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    utl::warn FLW 151 "$name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$inst getOrient] ne $orient
      || abs([$box xMin] - round($x * $dbu)) > 1 || abs([$box yMin] - round($y * $dbu)) > 1} {
    utl::warn FLW 152 [format "%s is %s at (%.3f, %.3f), planned %s at (%.3f, %.3f)" $name \
      [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $orient $x $y]
    incr failures
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    utl::warn FLW 153 "$name is not inside the die"
    incr failures
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      utl::warn FLW 154 "$name overlaps $other_name"
      incr failures
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Channels as built: the spine and the column gaps between facing partition edges
set channel $::env(TOP_CHANNEL_UM)
set widest 0
set report {}
foreach first $boxes {
  lassign $first name_a ax0 ay0 ax1 ay1
  foreach second $boxes {
    lassign $second name_b bx0 by0 bx1 by1
    if {$bx0 == $ax0 && $by0 > $ay1} {
      set width [expr {double($by0 - $ay1) / $dbu}]
    } elseif {$by0 == $ay0 && $bx0 > $ax1} {
      set width [expr {double($bx0 - $ax1) / $dbu}]
    } else {
      continue
    }
    # only neighbours: nothing between the two
    set between 0
    foreach third $boxes {
      lassign $third name_c cx0 cy0 cx1 cy1
      if {($cx0 == $ax0 && $cy0 > $ay1 && $cy0 < $by0) || ($cy0 == $ay0 && $cx0 > $ax1 && $cx0 < $bx0)} {
        set between 1
      }
    }
    if {$between} {
      continue
    }
    lappend report [format "%s-%s %.3f" $name_a $name_b $width]
    set widest [expr {max($widest, $width)}]
  }
}
utl::info FLW 155 "channels (um): [join $report {, }]"
foreach {edge width} [list west [dict get $geometry x0] east [dict get $geometry east_margin] \
                        south [dict get $geometry y_south] north [dict get $geometry north_margin]] {
  utl::info FLW 156 [format "%s margin %.3f um" $edge $width]
  set widest [expr {max($widest, $width)}]
}
if {$widest > $channel + 1e-6} {
  utl::warn FLW 157 [format "widest channel %.3f um is over %.3f um" $widest $channel]
  incr failures
}

if {$failures} {
  utl::error FLW 160 "floorplan gate: $failures failures"
}
utl::info FLW 161 "floorplan gate passed"
