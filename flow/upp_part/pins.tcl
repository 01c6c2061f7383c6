# upp_part pins, all on the south edge, facing the top's spine
source $::env(PART_ROOT)/flow/common/edge_pins.tcl

set block [ord::get_db_block]
set order {
  bf_valid bf_ready bf_first bf_last bf_prb bf_tag bf_data
  cp_valid cp_ready cp_data cp_credit
  clk rst_n
  eg_valid eg_ready eg_data eg_sop eg_eop
  scan_en scan_in scan_out
}

# bf_data bit 0 is RE 0 of the lane order, so the bus runs west to east by bit.
set names {}
foreach port $order {
  lappend names {*}[port_bits $block $port]
}
set signals [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]
if {[llength $names] != [llength $signals]} {
  utl::error FLW 9104 "The pin order names [llength $names] of [llength $signals] signal ports."
}
place_edge_pins south $names M5 2.0
