# Placement padding of named cells (eco_pad_cells in flow/common/eco_nets.tcl), as
# the top's ECO and touch-up give it to the cells that they add or resize. The
# cells of tests/flow/kept_cells.v stand abutted in one row, the clock buffer,
# whose name holds an escaped bracket, in the middle; it is padded by one site
# under its database name, and after detailed_placement at least one free site
# must stand on each side of it.
# Run with openroad -no_init -exit from the repository root (make flow-tests).
source tests/flow/toy_design.tcl
set row [lindex [$block getRows] 0]
set site [[$row getSite] getWidth]
set origin [$row getOrigin]

# One row, abutted, the clock buffer third
set order {}
set buffer ""
foreach inst [$block getInsts] {
  if {[string match clock_buffer* [$inst getName]]} {
    set buffer $inst
  } else {
    lappend order $inst
  }
}
set order [linsert $order 2 $buffer]
set x [expr {[lindex $origin 0] + 10 * $site}]
foreach inst $order {
  $inst setOrient R0
  $inst setLocation $x [lindex $origin 1]
  $inst setPlacementStatus PLACED
  incr x [[$inst getMaster] getWidth]
}

source flow/common/eco_nets.tcl
# Free sites between inst and its nearest neighbours in its row, left and right
proc gaps {block inst} {
  set box [$inst getBBox]
  set left 1e9
  set right 1e9
  foreach other [$block getInsts] {
    if {$other eq $inst} { continue }
    set obox [$other getBBox]
    if {[$obox yMin] != [$box yMin]} { continue }
    if {[$obox xMax] <= [$box xMin]} { set left [expr {min($left, [$box xMin] - [$obox xMax])}] }
    if {[$obox xMin] >= [$box xMax]} { set right [expr {min($right, [$obox xMin] - [$box xMax])}] }
  }
  return [list [expr {$left / $::site}] [expr {$right / $::site}]]
}

set name [$buffer getName]
lassign [gaps $block $buffer] left right
expect [expr {$left == 0 && $right == 0}] "$name stands abutted on both sides before padding ($left, $right sites)"
eco_pad_cells [list $name] 1
detailed_placement
check_placement
lassign [gaps $block $buffer] left right
expect [expr {$left >= 1 && $right >= 1}] "$name has a free site on each side after padding ($left, $right sites)"

if {$failures} {
  puts "padded_cells: $failures checks failed"
  exit 1
}
puts "padded_cells: all checks passed"
