# upp_top detailed routing of the feed stages on the ECO's routed database
#
# The router can stop on a pin that lost its access points on a net that nothing
# touched (DRT-1231), and its retry in the same session starts from the aborted
# pass's wires: on the first feed balance the retry read 2,454 violations a third
# of the way through its first pass, against 45 before the stop. So each attempt
# starts from the placed database in a session of its own. On a stop the stuck
# pin's net, and the nets of every cell within TOP_ECO_CLEAR_UM of its cell with
# up to TOP_ECO_CLEAR_PINS pins, go on a list, and the next attempt routes them
# again from their guides; the caller runs the attempts.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_feeds_placed.odb 5_route.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added [split [string trim [exec cat $::env(RESULTS_DIR)/5_5_feeds_added.txt]] "\n"]
if {![llength $added]} {
  write_db $::env(RESULTS_DIR)/5_5_feeds.odb
  exit
}
set list_file $::env(RESULTS_DIR)/5_5_feeds_clear.txt
set cleared {}
if {[file exists $list_file]} {
  set cleared [split [string trim [exec cat $list_file]] "\n"]
}

source $::env(TOP_ROOT)/flow/upp_top/eco_global_route.tcl
::eco_start_global_route
foreach name $cleared {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "No net $name to route again." }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion
utl::info FLW 9695 "[llength $cleared] nets routed again from their guides."

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_5_feeds_drc.rpt -drc_report_iter_step 5 -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  set stuck [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {![llength $stuck]} { error $message }
  set clear [expr {round($::env(TOP_ECO_CLEAR_UM) * $dbu)}]
  set nets {}
  foreach {line name} $stuck {
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    set iterm [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getNet] getName] 1 }
    set box [$inst getBBox]
    foreach other_inst [$block getInsts] {
      set other [$other_inst getBBox]
      if {[$other xMax] < [$box xMin] - $clear || [$other xMin] > [$box xMax] + $clear
          || [$other yMax] < [$box yMin] - $clear || [$other yMin] > [$box yMax] + $clear} { continue }
      foreach other_iterm [$other_inst getITerms] {
        set net [$other_iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
        if {[llength [$net getITerms]] <= $::env(TOP_ECO_CLEAR_PINS)} { dict set nets [$net getName] 1 }
      }
    }
    utl::info FLW 9696 "$name has no access point; [dict size $nets] nets go on the list."
  }
  set out [open $list_file a]
  foreach name [dict keys $nets] {
    if {[lsearch -exact $cleared $name] < 0} { puts $out $name }
  }
  close $out
  exit
}
set counts [regexp -all -inline {Number of violations = (\d+)} $log]
if {![llength $counts]} { error "No violation count in the detailed route log." }
if {[lindex $counts end] != 0} { error "Detailed routing ended with [lindex $counts end] violations." }
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/5_5_feeds.odb
