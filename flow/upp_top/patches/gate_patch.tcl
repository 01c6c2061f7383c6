# Gate patch of the top's fourth touch-up round, kept out of the build: make and
# CI do not read this file. It ran inline in flow/upp_top/eco_touchup.tcl at
# commit f57e33e, just before speed_failing_gates, with TOP_TOUCHUP_GATE_PATCH
# naming flow/upp_top/patches/touchup_gate_patch.txt, the leaf list that
# flow/upp_top/patches/gate_map.tcl wrote from the ECO's database of that build.
# A touch-up whose feeds copy the gate above each fed leaf (eco_clock.tcl,
# FLW-9702) does not need it, and its leaf names hold only for that database.
#
# TOP_TOUCHUP_GATE_PATCH, where set, names a file of "leaf gate" lines
# (flow/upp_top/patches/gate_map.tcl on the ECO's database): each leaf that no longer has
# that clock gate above it gets a copy of the gate at the head of its feed, the
# line of buffers above it that an earlier touch-up added (named port_skew_leaf*),
# and the leaf is tuned as the fed leaves are. It mends databases whose feeds
# passed by the gate (flow/upp_top/eco_clock.tcl); make does not set it.
if {[info exists ::env(TOP_TOUCHUP_GATE_PATCH)] && $::env(TOP_TOUCHUP_GATE_PATCH) ne ""} {
  set stream [open $::env(TOP_TOUCHUP_GATE_PATCH)]
  set patched {}
  foreach entry [split [string trim [read $stream]] "\n"] {
    if {[string match #* $entry]} { continue }
    lassign $entry leaf gate
    set inst [$block findInst $leaf]
    if {$inst eq "NULL"} {
      utl::warn FLW 9703 "Leaf $leaf of the gate patch is not in the database."
      continue
    }
    if {[eco_gate_above $inst] eq $gate} { continue }
    set head $inst
    while {1} {
      set input [lindex [lmap iterm [$head getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
      set driver [lindex [lmap iterm [[$input getNet] getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
      if {$driver eq "" || ![is_buffer_inst $driver] || ![string match port_skew_leaf* [$driver getName]]} { break }
      set head $driver
      lappend clock_added [$head getName]
    }
    lappend clock_added [eco_gate_copy $input $gate ${leaf}_gate]
    utl::info FLW 9704 "$leaf gets a copy of its clock gate $gate at [$head getName]'s input."
    lappend patched $leaf
  }
  close $stream
  utl::info FLW 9705 "[llength $patched] leaves given back their clock gate."
  if {[llength $patched]} {
    set clock_added [touchup_tune_feeds $patched $clock_added]
  }
}
