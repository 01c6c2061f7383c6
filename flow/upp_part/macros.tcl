# Grid SRAMs in a row along the north edge, as four facing pairs
#
# Pair i holds bank i of both halves. The half 0 bank is mirrored (MY) so that its
# pins, on the left edge of the unmirrored macro, face the half 1 bank across a
# channel. Pairs stand flush with the west and east core edges, with equal gaps
# between them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set channel $::env(SRAM_CHANNEL_UM)

# Half and bank of each SRAM, from its generate indices in the grid: either
# {half bank} or one index that counts half * 4 + bank.
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeram_256x128"} { continue }
  set name [$inst getName]
  set numbers {}
  foreach part [split [string map {\\ ""} $name] "./"] {
    foreach {whole index} [regexp -all -inline {\[(\d+)\]} $part] { lappend numbers $index }
    if {[regexp {[a-z_](\d+)$} $part -> index]} { lappend numbers $index }
  }
  switch [llength $numbers] {
    1 { set half [expr {[lindex $numbers 0] / 4}]; set bank [expr {[lindex $numbers 0] % 4}] }
    2 { lassign $numbers half bank }
    default { utl::error FLW 9301 "Cannot tell half and bank of SRAM $name." }
  }
  if {[dict exists $srams $half,$bank]} {
    utl::error FLW 9302 "SRAMs [dict get $srams $half,$bank] and $name both map to half $half bank $bank."
  }
  dict set srams $half,$bank $name
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
}
if {[dict size $srams] != 8} {
  utl::error FLW 9303 "Expected 8 grid SRAMs, found [dict size $srams]."
}

set pair_width [expr {2 * $width + $channel}]
set gap [expr {($core_x1 - $core_x0 - 4 * $pair_width) / 3}]
if {$gap < 0} {
  utl::error FLW 9304 "Four SRAM pairs of $pair_width um do not fit in the core."
}
set y [expr {$core_y1 - $height}]
for {set bank 0} {$bank < 4} {incr bank} {
  set x [expr {$core_x0 + $bank * ($pair_width + $gap)}]
  place_macro -macro_name [dict get $srams 0,$bank] -location [list $x $y] -orientation MY
  place_macro -macro_name [dict get $srams 1,$bank] -location [list [expr {$x + $width + $channel}] $y] -orientation R0
}
foreach name [dict values $srams] {
  [$block findInst $name] setPlacementStatus FIRM
}
utl::info FLW 9305 [format "Placed 8 SRAMs: pairs %.2f um wide, channels %.2f um, gaps %.2f um." \
  $pair_width $channel $gap]
