# upp_part ECO on the routed database: long clock leaves split, then hold repair
# against extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
source $::env(PART_ROOT)/flow/common/port_budgets.tcl
read_port_budgets $::env(PART_TIMING_SDC)
report_worst_slack -max
report_worst_slack -min
report_tns -min

# Pins of every signal net, to find the nets that the repair changes
set block [ord::get_db_block]
set net_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

# Everything placed stays where it is: only the cells added here move.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]

# Long clock leaves
# Run 3's leaf clknet_4_11__leaf_clk_regs reached seven read-control registers of
# u_grid beside one another and an eighth 70 um beyond them: 79.9 ps of slew at
# SS on that pin and 62 to 63 ps on the others, and sign-off read 75.9 ps at TT
# against 60 (runs/upp_part_route_3.rst). Such a leaf is split at the gap
# between its loads (flow/common/clock_leaves.tcl).
source $::env(PART_ROOT)/flow/common/clock_gates.tcl
source $::env(PART_ROOT)/flow/common/clock_leaves.tcl
lassign [split_leaf_nets $::env(ECO_LEAF_SLEW_PS) _split] split_nets split_cells
set split {}
foreach name $split_nets { dict set split $name 1 }
utl::info FLW 9621 "[llength $split_cells] clock leaves split."

# Nets that keep their wires
# The repair must not buffer the clock nets or scan_en: their wires stay as routed,
# and in the third ECO a rebuilt scan_en net took the router from 754 to 25,176
# violations.
set kept_nets [get_nets -quiet scan_en]
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  lappend kept_nets [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    if {![get_property $cell is_buffer] && ![string match ICG* [$cell name]]} { continue }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
}
set_dont_touch $kept_nets
set kept {}
foreach net $kept_nets { dict set kept [get_full_name $net] 1 }
utl::info FLW 9607 "[dict size $kept] clock and scan enable nets keep their wires."

# Hold repair
# Added cells get a site of room on each side. Packed against locked neighbours,
# their pins lost access and detailed routing stalled near them.
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
# The flow's own cell bars hold here too: without them the first ECO with split
# leaves put an HB4xp67 delay cell (153 ps at SS) on a net that also fed two
# egress data registers, which then missed setup by 19.2 ps (runs/upp_part_eco_4.rst).
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin $::env(ECO_SETUP_MARGIN_PS) -verbose
unset_dont_touch $kept_nets
set added [concat $split_cells [lmap inst [$block getInsts] {
  expr {[dict exists $before [$inst getName]] ? [continue] : [$inst getName]}
}]]
utl::info FLW 9606 "[llength $added] cells added by the repairs."
if {[llength $added]} {
  set_placement_padding -instances [get_cells $added] -left $::env(ECO_PADDING_SITES) -right $::env(ECO_PADDING_SITES)
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of the nets whose pins changed are rebuilt, and no others.
set rebuilt 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set now [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
  if {[dict exists $net_pins [$net getName]] && [dict get $net_pins [$net getName]] eq $now} { continue }
  if {[dict exists $kept [$net getName]] && ![dict exists $split [$net getName]]} {
    error "[$net getName] changed in the repair."
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rebuilt
}
utl::info FLW 9601 "$rebuilt nets to route again."
# The incremental global route reads the added cells' nets as overflow where they
# join the routed design, so its congestion is reported and left to the detailed
# router.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt

# Clock nets on the default rule
# The router rips up kept clock nets too where its repairs crowd them, and with the
# tree's double-spacing rule they then cannot clear the M1 and M2 rails beside their
# pins: on the fourth layout the ECO's router stalled at 867 violations, 709 of
# them on clock nets and 625 against the rails. The routed clock wires already
# meet the default rule.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# The router can stop on a pin that lost its access points, often on a net that the
# repair never touched (DRT-1231); in two ECOs on the second layout it was the same
# scan pin, with no added cell near it. The stuck cell stays, since every flop has
# a clock pin. The cells added here within ECO_CLEAR_UM of it move away by their
# own width plus padding, and the wires of the stuck pin's net and of the nets of
# every cell within that distance, up to ECO_CLEAR_PINS pins each, are routed again.
set added_cells {}
foreach name $added { dict set added_cells $name [$block findInst $name] }
for {set attempt 1} {$rebuilt} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    set counts [regexp -all -inline {Number of violations = (\d+)} $log]
    if {![llength $counts]} { error "No violation count in the detailed route log." }
    if {[lindex $counts end] != 0} { error "Detailed routing ended with [lindex $counts end] violations." }
    break
  }
  set stuck [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$attempt == 4 || ![llength $stuck]} { error $message }
  global_route -start_incremental
  set nets {}
  set movers {}
  set clear [expr {round($::env(ECO_CLEAR_UM) * $dbu)}]
  foreach {line name} $stuck {
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    set iterm [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getNet] getName] [$iterm getNet] }
    set box [$inst getBBox]
    foreach other_inst [$block getInsts] {
      set other [$other_inst getBBox]
      if {[$other xMax] < [$box xMin] - $clear || [$other xMin] > [$box xMax] + $clear
          || [$other yMax] < [$box yMin] - $clear || [$other yMin] > [$box yMax] + $clear} { continue }
      foreach other_iterm [$other_inst getITerms] {
        set net [$other_iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
        if {[llength [$net getITerms]] <= $::env(ECO_CLEAR_PINS)} { dict set nets [$net getName] $net }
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
    if {[dict exists $kept $net_name]} { continue }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -allow_congestion
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/5_4_eco.odb
