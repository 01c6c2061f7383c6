# Top pins on the south edge, each under the partition pin that it feeds
source [file join [file dirname [info script]] geometry.tcl]

# The partition pin behind a top port, "stripe" and the index for the top's own chains,
# or "center" for the shared ports
proc top_pin_target {name} {
  if {![regexp {^(\w+)(?:\[(\d+)\])?$} $name -> base bit]} {
    return center
  }
  if {$bit eq ""} {
    set bit 0
  }
  switch -- $base {
    bf_valid - bf_ready - bf_first - bf_last {
      return [list $bit $base]
    }
    bf_prb {
      return [list [expr {$bit / 9}] "bf_prb\[[expr {$bit % 9}]\]"]
    }
    bf_tag {
      return [list [expr {$bit / 11}] "bf_tag\[[expr {$bit % 11}]\]"]
    }
    bf_data {
      return [list [expr {$bit / 128}] "bf_data\[[expr {$bit % 128}]\]"]
    }
    eg_valid - eg_ready {
      return [list [expr {2 * $bit}] $base]
    }
    eg_data {
      return [list [expr {$bit / 128}] "eg_data\[[expr {$bit % 128}]\]"]
    }
    eg_slot_valid {
      return [list $bit eg_valid]
    }
    eg_sop - eg_eop - eg_src {
      return [list $bit [expr {$base eq "eg_src" ? "eg_eop" : $base}]]
    }
    scan_in - scan_out {
      set chains $::env(TOP_PART_CHAINS)
      if {$bit < 8 * $chains} {
        return [list [expr {$bit / $chains}] "$base\[[expr {$bit % $chains}]\]"]
      }
      return [list stripe [expr {$bit - $::env(TOP_SCAN_FIRST)}]]
    }
  }
  return center
}

set geometry [top_geometry]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster upp_part]

# Pins stay clear of the M7 straps by one track
lassign [top_m7_straps $geometry] strap_pitch strap_offset
set strap_half [expr {$::env(TOP_M7_STRAP_WIDTH) + $::env(TOP_M7_STRAP_SPACING) / 2 + 0.096}]
proc top_pin_free {x pitch offset half} {
  set phase [expr {$x - $offset - round(($x - $offset) / $pitch) * $pitch}]
  return [expr {abs($phase) > $half}]
}

# Target x of every port
set targets {}
set center {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set target [top_pin_target $name]
  if {$target eq "center"} {
    lappend center $name
    continue
  }
  lassign $target index pin
  # The stitcher cuts the top's flops into equal groups by x, so chain k covers about
  # the k-th tenth of the die, and its pins sit under the middle of it.
  if {$index eq "stripe"} {
    set stripe [expr {[dict get $geometry die_w] / $::env(TOP_SCAN_CHAINS)}]
    lappend targets [list [expr {($pin + 0.5) * $stripe}] -1 $name]
    continue
  }
  set mterm [$master findMTerm $pin]
  if {$mterm eq "NULL"} {
    utl::error FLW 110 "upp_part has no pin $pin for top port $name"
  }
  set box [$mterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  lassign [top_partition_place $geometry $index] column x
  lappend targets [list [expr {$x + $pin_x}] $index $name]
}

# Shared ports sit around the die centre, with clk in the middle
set center [lsearch -all -inline -not -exact [lsort -dictionary $center] clk]
set center [linsert $center [expr {[llength $center] / 2}] clk]
set pitch $::env(TOP_PIN_PITCH_UM)
set middle [expr {[dict get $geometry die_w] / 2}]
set start [expr {$middle - [llength $center] / 2 * $pitch}]
set i 0
foreach name $center {
  lappend targets [list [expr {$start + $i * $pitch}] -1 $name]
  incr i
}

# Spread west to east from each target, on M7 tracks and clear of the straps, then
# back from the east end where the last pins ran past it
set track 0.064
set track_offset 0.016
set pin_w 0.032
set pin_h 0.512
set east_limit [expr {[dict get $geometry die_w] - 1.0}]
set order [lsort -real -index 0 [lsort -integer -index 1 $targets]]
set xs {}
set last -1e9
foreach target $order {
  set x [expr {max([lindex $target 0], $last + $pitch)}]
  set x [expr {ceil(($x - $track_offset) / $track - 1e-6) * $track + $track_offset}]
  while {![top_pin_free $x $strap_pitch $strap_offset $strap_half]} {
    set x [expr {$x + $track}]
  }
  lappend xs $x
  set last $x
}
set next [expr {$east_limit + $pitch}]
for {set i [expr {[llength $xs] - 1}]} {$i >= 0} {incr i -1} {
  set x [expr {min([lindex $xs $i], $next - $pitch)}]
  set x [expr {floor(($x - $track_offset) / $track + 1e-6) * $track + $track_offset}]
  while {![top_pin_free $x $strap_pitch $strap_offset $strap_half]} {
    set x [expr {$x - $track}]
  }
  if {$x < 1.0} {
    utl::error FLW 111 "south edge is full at port [lindex $order $i 2]"
  }
  lset xs $i $x
  set next $x
}
foreach target $order x $xs {
  place_pin -pin_name [lindex $target 2] -layer M7 -location [list $x [expr {$pin_h / 2}]] \
    -pin_size [list $pin_w $pin_h] -force_to_die_boundary
}
utl::info FLW 112 "placed [llength $order] pins on the south edge, [llength $center] of them at the centre"
