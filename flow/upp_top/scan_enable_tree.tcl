# scan_en as a buffer tree along the spine, once the chains are stitched. The resizer
# would string the 6,200 enable pins on one long chain of load buffers (4.2 us of
# delay) because it only sees slew and length, so the tree is built here by location
# and repair_design only resizes it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The net behind the port buffer of scan_en
set port_net [[$block findBTerm scan_en] getNet]
set port_loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $port_loads] != 1} {
  utl::error FLW 180 "scan_en has [llength $port_loads] loads before its tree, expected its port buffer"
}
set port_buffer [[lindex $port_loads 0] getInst]
foreach iterm [$port_buffer getITerms] {
  if {[$iterm isOutputSignal]} {
    set root [$iterm getNet]
  }
}

# Sinks as {x y iterm}, sorted west to east. The spine is a strip 9.72 um high, so
# order in x alone keeps every group compact.
set sinks {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend sinks [list $x $y $iterm]
  }
}
set sink_count [llength $sinks]

# One level: groups of at most FANOUT consecutive sinks, a buffer at each group's centre
set level 0
set fanout $::env(TOP_SCAN_ENABLE_LEAF_FANOUT)
set master [[ord::get_db] findMaster $::env(TOP_SCAN_ENABLE_LEAF_BUFFER)]
while {[llength $sinks] > $::env(TOP_SCAN_ENABLE_BRANCH_FANOUT)} {
  set sinks [lsort -integer -index 0 $sinks]
  set groups [expr {int(ceil(double([llength $sinks]) / $fanout))}]
  set size [expr {double([llength $sinks]) / $groups}]
  set parents {}
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {int(round($group * $size))}] [expr {int(round(($group + 1) * $size)) - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 0]}]
      set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    set x [expr {round($sum_x / [llength $members])}]
    set y [expr {round($sum_y / [llength $members])}]

    set name "scan_en_tree_${level}_$group"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $net
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isInputSignal]} {
        lappend parents [list $x $y $iterm]
      }
    }
  }
  utl::info FLW 181 "scan_en level $level: [llength $sinks] sinks under $groups [$master getName]"
  set sinks $parents
  incr level
  set fanout $::env(TOP_SCAN_ENABLE_BRANCH_FANOUT)
  set master [[ord::get_db] findMaster $::env(TOP_SCAN_ENABLE_BRANCH_BUFFER)]
}
foreach sink $sinks {
  [lindex $sink 2] connect $root
}
utl::info FLW 182 "scan_en tree: $sink_count pins, $level levels, [llength $sinks] branches on the port buffer"
global_connect
