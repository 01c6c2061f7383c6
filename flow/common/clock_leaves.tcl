# Clock leaves of a built tree: long leaf nets split (uses clock_gates.tcl)

# Long leaf nets
# A clock net driven by a buffer whose slowest register clock pin (a flop or a
# macro) has more than slew_ps of slew is split at the widest gap between its
# loads along the net's longer side. The loads beyond the gap move to a copy of
# the driver placed beside it, on the driver's own input net, so that both
# groups keep the driver's stage count and about its delay. Returns the names of
# the nets whose pins changed and of the added buffers.
proc split_leaf_nets {slew_ps suffix} {
  set block [ord::get_db_block]
  set changed {}
  set added {}
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![is_buffer_inst $driver]} { continue }
    set worst 0.0
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[is_buffer_inst $inst] || [is_gate_inst $inst]} { continue }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} { continue }
      set worst [expr {max($worst, [get_property $pin slew_max] * 1.0)}]
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
    if {$worst > $slew_ps && [llength $loads] > 1} {
      lappend candidates [list $net $driver $loads $worst]
    }
  }
  foreach candidate $candidates {
    lassign $candidate net driver loads worst
    set box [$net getTermBBox]
    set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set gap -1
    set cut 1
    for {set i 1} {$i < [llength $loads]} {incr i} {
      set step [expr {[lindex $loads $i $axis] - [lindex $loads [expr {$i - 1}] $axis]}]
      if {$step > $gap} {
        set gap $step
        set cut $i
      }
    }
    # The group whose centre lies further from the driver moves.
    set driver_box [$driver getBBox]
    set driver_at [expr {$axis == 0 ? ([$driver_box xMin] + [$driver_box xMax]) / 2 : ([$driver_box yMin] + [$driver_box yMax]) / 2}]
    set near [lrange $loads 0 [expr {$cut - 1}]]
    set far [lrange $loads $cut end]
    set near_mean [expr {[tcl::mathop::+ {*}[lmap load $near { lindex $load $axis }]] / double([llength $near])}]
    set far_mean [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load $axis }]] / double([llength $far])}]
    if {abs($near_mean - $driver_at) > abs($far_mean - $driver_at)} {
      lassign [list $far $near] near far
    }
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    set name [$net getName]$suffix
    set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]$suffix]
    set copy_net [odb::dbNet_create $block $name]
    $copy_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} { $copy_net setNonDefaultRule [$net getNonDefaultRule] }
    foreach iterm [$copy getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $input }
      if {[$iterm isOutputSignal]} { $iterm connect $copy_net }
    }
    foreach load $far {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [$driver getLocation] x y
    $copy setOrient [$driver getOrient]
    $copy setLocation [expr {$x + [[$driver getBBox] getDX]}] $y
    $copy setPlacementStatus PLACED
    lappend changed [$net getName] [$input getName] $name
    lappend added [$copy getName]
    utl::info FLW 9620 [format "Leaf %s (%.1f ps): %d of %d loads moved to %s, %.1f um away." \
      [$net getName] $worst [llength $far] [llength $loads] [$copy getName] [expr {double($gap) / [$block getDbUnitsPerMicron]}]]
  }
  return [list $changed $added]
}
