# Top floorplan geometry, derived from the die, the partition abstract and the channel limit

# Partition columns snap to a common multiple of the site width (0.054) and the M5 pitch
# (0.048), so every partition pin stays on a top track; rows snap to the 0.27 um row height.
set ::top_grid_x 0.432
set ::top_grid_y 0.270

proc top_snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# The outline follows from the partition: columns and rows at the partition's size plus
# at most one channel, snapped down to the grids, and the margins as set. Pure Tcl, so
# that the flow's configuration can size the die from the abstract alone.
proc top_outline {part_w part_h channel side south north} {
  set column_pitch [top_snap [expr {$part_w + $channel}] $::top_grid_x]
  set gap_x [expr {$column_pitch - $part_w}]
  set x0 [top_snap $side $::top_grid_x]
  set die_w [expr {2 * $x0 + 3 * $column_pitch + $part_w}]

  set row_pitch [top_snap [expr {$part_h + $channel}] $::top_grid_y]
  set spine [expr {$row_pitch - $part_h}]
  set y_south [top_snap $south $::top_grid_y]
  set north_margin [top_snap $north $::top_grid_y]
  set y_north [expr {$y_south + $row_pitch}]
  set die_h [expr {$y_north + $part_h + $north_margin}]

  # every gap is a channel, the die edges included
  foreach {name width} [list spine $spine column_gap $gap_x side $x0 south $y_south north $north_margin] {
    if {$width > $channel + 1e-6 || $width < 0} {
      utl::error FLW 101 [format "%s channel is %.3f um, limit %.3f um" $name $width $channel]
    }
  }

  return [dict create die_w $die_w die_h $die_h part_w $part_w part_h $part_h \
            column_pitch $column_pitch gap_x $gap_x x0 $x0 east_margin $x0 \
            spine $spine y_south $y_south y_north $y_north north_margin $north_margin \
            spine_y0 [expr {$y_south + $part_h}] spine_y1 $y_north]
}

proc top_geometry {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster upp_part]
  if {$master eq "NULL"} {
    utl::error FLW 100 "no upp_part abstract is loaded"
  }
  set geometry [top_outline [expr {double([$master getWidth]) / $dbu}] \
                  [expr {double([$master getHeight]) / $dbu}] $::env(TOP_CHANNEL_UM) \
                  $::env(TOP_SIDE_MARGIN_UM) $::env(TOP_SOUTH_MARGIN_UM) $::env(TOP_NORTH_MARGIN_UM)]

  # The die was sized from the same abstract; a stale size would move every channel.
  set die [$block getDieArea]
  foreach {key size} [list die_w [$die dx] die_h [$die dy]] {
    if {abs(round([dict get $geometry $key] * $dbu) - $size) > 1} {
      utl::error FLW 104 [format "die %s is %.3f um, the partition abstract gives %.3f um" \
        $key [expr {double($size) / $dbu}] [dict get $geometry $key]]
    }
  }
  return $geometry
}

# Column of a partition and its place: u_part(2c) above the spine, u_part(2c+1) below it
proc top_partition_place {geometry index} {
  set column [expr {$index / 2}]
  set x [expr {[dict get $geometry x0] + $column * [dict get $geometry column_pitch]}]
  if {$index % 2 == 0} {
    return [list $column $x [dict get $geometry y_north] R0]
  }
  return [list $column $x [dict get $geometry y_south] MX]
}

proc top_partitions {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "upp_part"} {
      continue
    }
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
      utl::error FLW 102 "partition [$inst getName] has no index in its name"
    }
    dict set found [scan $index %d] $inst
  }
  if {[dict size $found] != 8} {
    utl::error FLW 103 "expected 8 upp_part instances, found [dict size $found]"
  }
  return $found
}

# M7 strap pairs repeat with the columns, one pair centred in every gap
proc top_m7_straps {geometry} {
  set per_column $::env(TOP_M7_PAIRS_PER_COLUMN)
  set pitch [expr {[dict get $geometry column_pitch] / $per_column}]
  set first_gap [expr {[dict get $geometry x0] - [dict get $geometry gap_x] / 2}]
  set offset [expr {$first_gap - floor($first_gap / $pitch) * $pitch}]
  return [list $pitch $offset]
}

# Bump centres, VDD where the row and column indices add up to an even number
proc top_bumps {geometry} {
  set pitch $::env(TOP_BUMP_PITCH_UM)
  set nx [expr {int(floor([dict get $geometry die_w] / $pitch))}]
  set ny [expr {int(floor([dict get $geometry die_h] / $pitch))}]
  set x0 [expr {([dict get $geometry die_w] - ($nx - 1) * $pitch) / 2}]
  set y0 [expr {([dict get $geometry die_h] - ($ny - 1) * $pitch) / 2}]
  set bumps {}
  for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} {
      set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
      lappend bumps [list $net [expr {$x0 + $i * $pitch}] [expr {$y0 + $j * $pitch}]]
    }
  }
  return $bumps
}

# Where each bump meets the grid: the M9 straps of its own net under its footprint, as
# {net x0 y0 x1 y1} in um. Every bump must find one.
proc top_bump_feeds {geometry} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set straps {VDD {} VSS {}}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          dict lappend straps $name [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                                          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
      }
    }
  }
  set half [expr {$::env(TOP_BUMP_SIZE_UM) / 2.0}]
  set feeds {}
  foreach bump [top_bumps $geometry] {
    lassign $bump net x y
    set found 0
    foreach strap [dict get $straps $net] {
      lassign $strap x0 y0 x1 y1
      set centre [expr {($x0 + $x1) / 2}]
      set bottom [expr {max($y0, $y - $half)}]
      set top [expr {min($y1, $y + $half)}]
      if {$centre < $x - $half || $centre > $x + $half || $top <= $bottom} {
        continue
      }
      lappend feeds [list $net $x0 $bottom $x1 $top]
      set found 1
    }
    if {!$found} {
      utl::error FLW 170 [format "bump %s at (%.1f, %.1f) has no %s strap under it" $net $x $y $net]
    }
  }
  return $feeds
}
