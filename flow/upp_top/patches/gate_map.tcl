# Clock leaves below a clock gate on one top database, one "leaf gate" line each,
# for TOP_TOUCHUP_GATE_PATCH (flow/upp_top/patches/gate_patch.tcl). A leaf is a buffer
# whose output drives registers and no buffer or clock gate.
# GATE_MAP_ODB: the database; GATE_MAP_LIBS: its Liberty; GATE_MAP_OUT: the file written
source $::env(TOP_ROOT)/flow/common/clock_gates.tcl
source $::env(TOP_ROOT)/flow/upp_top/eco_clock.tcl
foreach lib $::env(GATE_MAP_LIBS) { read_liberty $lib }
read_db $::env(GATE_MAP_ODB)
set lines {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_buffer_inst $inst]} { continue }
  set output [gate_output_net $inst]
  if {$output eq "NULL"} { continue }
  set leaf 1
  set registers 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} { continue }
    if {[is_buffer_inst [$iterm getInst]] || [is_gate_inst [$iterm getInst]]} { set leaf 0 }
    incr registers
  }
  if {!$leaf || !$registers} { continue }
  set gate [eco_gate_above $inst]
  if {$gate ne ""} { lappend lines [list [$inst getName] $gate] }
}
set stream [open $::env(GATE_MAP_OUT) w]
puts $stream "# Written by flow/upp_top/patches/gate_map.tcl from [file tail $::env(GATE_MAP_ODB)]: clock leaf, its clock gate, as Tcl lists"
puts $stream [join [lsort $lines] "\n"]
close $stream
puts "gate_map: [llength $lines] leaves below clock gates"
