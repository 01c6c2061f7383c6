# Detailed routing of an ECO on a routed database
#
# The router can stop on a pin that lost its access points, often on a net that the
# repair never touched (DRT-1231). The stuck cell stays, since every flop has a
# clock pin. The cells that the ECO added within clear_um of it move away by their
# own width plus padding, and the wires of the stuck pin's net and of the nets of
# every cell within that distance, up to clear_pins pins each, are routed again.
# Nets in kept never lose their wires there, unless one of their own pins is stuck.
#
# With fresh set, every signal wire goes before each pass, kept nets' too, and the
# router starts from the global routes' guides alone, as the stage route does. On
# the v6 top an ECO pass over the old wires took as long as the stage's full first
# pass (25.7 and 25.3 minutes), and its retry after an abort started from the
# aborted pass's wires and stalled at about 8,150 violations
# (runs/upp_top_eco_1.rst).
# With fresh at 2, the nets in kept keep their wires in every pass, unless one of
# their pins is stuck: the clock nets that the ECO left alone then keep the delays
# that it timed.
#
# With stuck_file given, the router runs once in the session: on DRT-1231 the
# stuck pins are added to that file and the route stops with an error, and a new
# session clears the file's pins before its first pass. On the top's touch-up
# the router's second call in one session stopped with ODB-0269, unable to write
# markers to the reports folder itself, with or without a marker file named
# (runs/upp_top_touchup_4.rst).
proc route_eco {added kept drc_report clear_um clear_pins {fresh 0} {stuck_file ""}} {
  set block [ord::get_db_block]
  set added_cells {}
  foreach name $added { dict set added_cells $name [$block findInst $name] }
  if {$stuck_file ne "" && [file exists $stuck_file]} {
    set file [open $stuck_file]
    set names [split [string trim [read $file]] "\n"]
    close $file
    utl::info FLW 9607 "[llength $names] pins that lost their access points before: $names"
    eco_clear_stuck $names $added_cells $kept $clear_um $clear_pins $fresh
  }
  for {set attempt 1} {1} {incr attempt} {
    if {$fresh} {
      set dropped 0
      foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} { continue }
        if {$fresh == 2 && [dict exists $kept [$net getName]]} { continue }
        odb::dbWire_destroy [$net getWire]
        incr dropped
      }
      utl::info FLW 9606 "Pass $attempt starts from the guides: $dropped nets lost their wires."
    }
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      set counts [regexp -all -inline {Number of violations = (\d+)} $log]
      if {![llength $counts]} { error "No violation count in the detailed route log." }
      if {[lindex $counts end] != 0} { error "Detailed routing ended with [lindex $counts end] violations." }
      return
    }
    set stuck [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$attempt == 4 || ![llength $stuck]} { error $message }
    set names [lmap {line name} $stuck { set name }]
    if {$stuck_file ne ""} {
      set file [open $stuck_file a]
      foreach name $names { puts $file $name }
      close $file
      error "Pins without access points, added to $stuck_file for the next session: $names"
    }
    eco_clear_stuck $names $added_cells $kept $clear_um $clear_pins $fresh
  }
}

# The stuck pins' nets and the nets of every cell within clear_um of them, up to
# clear_pins pins each, lose their wires and are routed again globally; the added
# cells within clear_um move away. Nets in kept keep their wires unless stuck (or
# fresh is 1).
proc eco_clear_stuck {names added_cells kept clear_um clear_pins fresh} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # A caller whose grid needs more than the stock start defines its own.
  if {[info procs ::eco_start_global_route] ne ""} {
    ::eco_start_global_route
  } else {
    global_route -start_incremental
  }
  set nets {}
  set stuck_nets {}
  set movers {}
  set clear [expr {round($clear_um * $dbu)}]
  foreach name $names {
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    set iterm [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
      dict set stuck_nets [[$iterm getNet] getName] 1
    }
    set box [$inst getBBox]
    foreach other_inst [$block getInsts] {
      set other [$other_inst getBBox]
      if {[$other xMax] < [$box xMin] - $clear || [$other xMin] > [$box xMax] + $clear
          || [$other yMax] < [$box yMin] - $clear || [$other yMin] > [$box yMax] + $clear} { continue }
      foreach other_iterm [$other_inst getITerms] {
        set net [$other_iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
        if {[llength [$net getITerms]] <= $clear_pins} { dict set nets [$net getName] $net }
      }
    }
    dict for {added_name cell} $added_cells {
      set other [$cell getBBox]
      if {[$other xMax] < [$box xMin] - $clear || [$other xMin] > [$box xMax] + $clear
          || [$other yMax] < [$box yMin] - $clear || [$other yMin] > [$box yMax] + $clear} { continue }
      dict set movers $added_name [list $cell [expr {[$other xMin] < [$box xMin] ? -1 : 1}]]
    }
    utl::info FLW 9605 "$name: [dict size $movers] added cells nearby move away, [dict size $nets] nets to route again."
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movers [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  dict for {added_name entry} $movers {
    lassign $entry cell side
    lassign [$cell getLocation] x y
    $cell setLocation [expr {$x + $side * (2 * [[$cell getBBox] getDX] + $clear)}] $y
    foreach iterm [$cell getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  dict for {net_name net} $nets {
    if {[dict exists $kept $net_name] && $fresh != 1 && ![dict exists $stuck_nets $net_name]} { continue }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -allow_congestion
}
