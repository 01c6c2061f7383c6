# Placement regions of the top: the spine split by column, and the south margin for port buffers
source [file join [file dirname [info script]] geometry.tcl]

# Instance names: a partition index p goes to column p/2, a carrier index c to column c.
# Other named cells of the spine go to the centre.
set ::top_by_partition {^u_(?:bf_skid|reset_part)(\d+)[/.]}
# The decoder's registers that face one partition (its valid, its ready and its credit
# return) stand in that partition's column, next to its pins.
set ::top_steer_by_partition {^u_cp_steer[/.](?:part_valid|part_up|return_q)\\?\[(\d+)\\?\]}
# The decoder's pin register copies stand between the pins and their columns: the
# copies for columns 0 and 1 in column 1's region, those for 2 and 3 in column 2's.
# With one register at the centre, column 0's word crossed 430 um in one cycle
# (-71.8 ps at SS in the second top sign-off); with all four copies at the centre,
# their 384 nets along the spine overflowed it on M6.
set ::top_steer_copy {^u_cp_steer[/.]g_pin_copy\\?\[(\d+)\\?\]}
set ::top_by_carrier {^u_(?:eg_merge|reset_column)(\d+)[/.]|^u_cp_steer[/.]g_column\\?\[(\d+)\\?\]}
set ::top_at_center {^u_}

# Synthesis names the registers after the RTL, not the gates between them. A gate goes
# with the registers and partition pins that it feeds, found backwards from them over a
# few rounds; a gate that feeds none of them takes the region of any neighbour. Nets of
# high fanout (clock, reset, scan enable) give no vote.
proc top_assign_by_name {inst} {
  set name [$inst getName]
  if {[regexp $::top_by_partition $name -> index]} {
    return [expr {$index / 2}]
  }
  if {[regexp $::top_steer_by_partition $name -> index]} {
    return [expr {$index / 2}]
  }
  if {[regexp $::top_steer_copy $name -> index]} {
    return [expr {$index < 2 ? 1 : 2}]
  }
  if {[regexp $::top_by_carrier $name -> first second]} {
    return "$first$second"
  }
  if {[regexp $::top_at_center $name]} {
    return center
  }
  return ""
}

proc top_assign {insts} {
  set key {}
  dict for {index partition} [top_partitions] {
    dict set key $partition [expr {$index / 2}]
  }
  set open {}
  foreach inst $insts {
    set where [top_assign_by_name $inst]
    if {$where eq ""} {
      lappend open $inst
    } else {
      dict set key $inst $where
    }
  }
  # The logic ahead of the decoder's partition valids stays at the centre with the
  # credit counters that it shares, so each valid crosses the spine once, from its gates
  # to its register in the column. Left to the votes, the gates were spread between the
  # centre and the columns and the path crossed the spine four times (-962 ps).
  set front {}
  foreach inst $insts {
    if {[regexp {^u_cp_steer[/.]part_valid} [$inst getName]]} {
      lappend front $inst
    }
  }
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] > 32} {
          continue
        }
        foreach other [$net getITerms] {
          set driver [$other getInst]
          if {[$other isOutputSignal] && ![[$driver getMaster] isSequential]
              && [lsearch -exact $open $driver] >= 0} {
            dict set key $driver center
            set open [lsearch -all -inline -not -exact $open $driver]
            lappend next $driver
          }
        }
      }
    }
    set front $next
  }

  foreach direction {loads any} {
    for {set round 0} {$round < 12 && [llength $open]} {incr round} {
      set still {}
      set found {}
      foreach inst $open {
        set votes {}
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
            continue
          }
          if {$direction eq "loads" && ![$iterm isOutputSignal]} {
            continue
          }
          foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [dict exists $key $neighbour]
                && ($direction eq "any" || [$other isInputSignal])} {
              dict incr votes [dict get $key $neighbour]
            }
          }
        }
        if {[dict size $votes]} {
          dict set found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        } else {
          lappend still $inst
        }
      }
      set key [dict merge $key $found]
      set open $still
    }
  }
  foreach inst $open {
    dict set key $inst center
  }
  dict for {index partition} [top_partitions] {
    dict unset key $partition
  }
  return $key
}

# Standard cells that placement moves
proc top_movable {inst} {
  set type [[$inst getMaster] getType]
  return [expr {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER}
                && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}}]
}

proc top_cell_area {insts} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

proc top_region {name x0 y0 x1 y1 insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  set area [top_cell_area $insts]
  utl::info FLW 140 [format "%s: x %.1f to %.1f um, y %.1f to %.1f um, %d cells, %.0f um2, %.0f%% of its rows" \
    $name $x0 $x1 $y0 $y1 [llength $insts] $area [expr {100 * $area / (($x1 - $x0) * ($y1 - $y0))}]]
}

# The spine regions, after the power grid
proc top_spine_regions {} {
  set geometry [top_geometry]
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[top_movable $inst]} {
      lappend cells $inst
    }
  }
  set members {}
  dict for {inst where} [top_assign $cells] {
    dict lappend members $where $inst
  }

  set halo $::env(TOP_ROW_HALO_UM)
  set y0 [expr {[dict get $geometry spine_y0] + $halo}]
  set y1 [expr {[dict get $geometry spine_y1] - $halo}]

  # The centre region is as wide as its cells need at the target density. The columns split
  # the rest of the spine at the middle of each column gap.
  set center_w [expr {[top_cell_area [dict get $members center]] / $::env(TOP_CENTER_DENSITY) / ($y1 - $y0)}]
  set middle [expr {[dict get $geometry die_w] / 2}]
  set pitch [dict get $geometry column_pitch]
  set gap_mid [expr {[dict get $geometry x0] + [dict get $geometry part_w] + [dict get $geometry gap_x] / 2}]
  set west [expr {$middle - $center_w / 2}]
  set east [expr {$middle + $center_w / 2}]
  top_region spine_0 0 $y0 $gap_mid $y1 [dict get $members 0]
  top_region spine_1 $gap_mid $y0 $west $y1 [dict get $members 1]
  top_region spine_center $west $y0 $east $y1 [dict get $members center]
  top_region spine_2 $east $y0 [expr {$gap_mid + 2 * $pitch}] $y1 [dict get $members 2]
  top_region spine_3 [expr {$gap_mid + 2 * $pitch}] $y0 [dict get $geometry die_w] $y1 [dict get $members 3]
}

# Port buffers stand in the south margin, next to their pins. Buffering is done here rather
# than by the stock step so that the buffers join the region before global placement.
proc top_port_buffers {} {
  set block [ord::get_db_block]
  set_dont_use $::env(DONT_USE_CELLS)
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  buffer_ports
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }
  set geometry [top_geometry]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]

  # start each buffer under its pin, mid-margin
  set y [expr {([$core yMin] + round([dict get $geometry y_south] * $dbu)) / 2}]
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
        continue
      }
      set pin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
      set box [lindex [$pin getBoxes] 0]
      $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $y
      $inst setPlacementStatus PLACED
      break
    }
  }

  top_region south_margin 0 [expr {double([$core yMin]) / $dbu}] [dict get $geometry die_w] \
    [expr {[dict get $geometry y_south] - $::env(TOP_ROW_HALO_UM)}] $added
}

# The regions guide global placement only. The legalizer fails on them (DPL-0017 on cells
# well inside a region at 30% use) and moves cells little without them, so they go before it.
proc top_release_regions {} {
  set block [ord::get_db_block]
  set released 0
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
        incr released
      }
    }
    odb::dbRegion_destroy $region
  }
  utl::info FLW 141 "$released cells released from the placement regions"
}
