# upp_part: clock buffers beside the M5 straps
# Rows in the SRAM channels end up to 4.6 um from the nearest M5 strap, and a
# clock buffer at such a row end read 0.63% of static drop at sign-off against the
# partition's 0.5%. A clock buffer farther than STRAP_DISTANCE_UM from the nearest
# strap that its row reaches moves beside that strap, and the legalizer finds it
# a site. Returns the moved instances.
proc clock_buffers_to_straps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set straps {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $::env(STRAP_LAYER)} {
        lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2}]
      }
    }
  }
  if {![llength $straps]} {
    utl::error FLW 9607 "No $::env(STRAP_LAYER) straps on VDD."
  }
  set limit [expr {round($::env(STRAP_DISTANCE_UM) * $dbu)}]
  set moved {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CTS_CLOCK_BUFFER)} { continue }
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set row_box ""
    foreach row [$block getRows] {
      set bounds [$row getBBox]
      if {[$bounds yMin] <= [$box yMin] && [$box yMin] < [$bounds yMax]
          && [$bounds xMin] <= $centre && $centre <= [$bounds xMax]} {
        set row_box $bounds
      }
    }
    if {$row_box eq ""} { continue }
    set reachable [lmap x $straps { expr {$x >= [$row_box xMin] && $x <= [$row_box xMax] ? $x : [continue]} }]
    set nearest [lindex [lsort -integer -index 0 [lmap x $reachable { list [expr {abs($x - $centre)}] $x }]] 0]
    if {$nearest eq "" || [lindex $nearest 0] <= $limit} { continue }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [lindex $nearest 1] - $centre}] $y
    lappend moved $inst
    utl::info FLW 9604 [format "%s moves %.1f um to the strap at x %.2f um." [$inst getName] \
      [expr {double([lindex $nearest 1] - $centre) / $dbu}] [expr {double([lindex $nearest 1]) / $dbu}]]
  }
  utl::info FLW 9608 "[llength $moved] clock buffers moved beside the $::env(STRAP_LAYER) straps."
  return $moved
}
