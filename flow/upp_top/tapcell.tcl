# Taps in every row of the channels
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Rows that got no tap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr bare
    utl::warn FLW 130 [format "row %s (%.3f um wide at y %.3f) has no tap" [$row getName] \
      [expr {double([$box dx]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}
utl::info FLW 131 "[llength [$block getRows]] rows, $bare without a tap"
