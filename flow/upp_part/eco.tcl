# upp_part ECO on the routed database: hold repair against extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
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
set clock_buffer [lindex [get_lib_cells */$::env(CTS_CLOCK_BUFFER)] 0]
set dbu [$block getDbUnitsPerMicron]

# Clock repairs
# ECO_CLOCK_REPAIR = 1 adds the slew buffers, the port-register stage and the
# clock-buffer moves below. In the first ECO they rebuilt clock nets that carry
# the tree's double-spacing rule, and detailed routing stopped at 1,593 spacing
# violations between those nets and the M1 and M2 rails.
set moved {}
if {$::env(ECO_CLOCK_REPAIR)} {
  # Register clock pins over the slew limit
  # Routed leaf nets can run longer than the tree builder planned. The registers on
  # such a net that see more than CLOCK_SLEW_PS at the slow corner get a buffer at
  # their own centre.
  set slow_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] > $::env(CLOCK_SLEW_PS)} {
      dict lappend slow_pins [get_nets -of_objects $pin] $pin
    }
  }
  set index 0
  dict for {net pins} $slow_pins {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    insert_buffer -buffer_cell $clock_buffer -load_pins $pins \
      -location [list [expr {double($x) / [llength $pins] / $dbu}] [expr {double($y) / [llength $pins] / $dbu}]] \
      -buffer_name eco_clock_slew_$index -net_name eco_clock_slew_$index
    incr index
  }
  utl::info FLW 9602 "[llength [concat {*}[dict values $slow_pins]]] register clock pins over $::env(CLOCK_SLEW_PS) ps on $index nets."

  # Port registers ahead of the mean arrival
  # A register on a port path more than PORT_ECO_PS ahead of the mean arrival at
  # the slow corner gets one more clock stage beside its net's driver.
  set register_clocks [lmap pin [all_registers -clock_pins] {
    expr {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory] ? [continue] : $pin}
  }]
  set registers {}
  foreach pin $register_clocks { dict set registers [get_full_name [get_cells -of_objects $pin]] $pin }
  set port_clocks {}
  set inputs [lmap port [all_inputs -no_clocks] {
    expr {[get_full_name $port] eq "scan_en" ? [continue] : $port}
  }]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_full_name [get_cells -quiet -of_objects [get_property $path endpoint]]]
    if {[dict exists $registers $cell]} { dict set port_clocks $cell [dict get $registers $cell] }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_full_name [get_cells -quiet -of_objects [get_property $path startpoint]]]
    if {[dict exists $registers $cell]} { dict set port_clocks $cell [dict get $registers $cell] }
  }
  set total 0.0
  foreach pin $register_clocks { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  set mean [expr {$total / [llength $register_clocks]}]
  set index 0
  foreach pin [dict values $port_clocks] {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    if {$offset >= -$::env(PORT_ECO_PS)} { continue }
    set driver [sta::sta_to_db_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell $clock_buffer -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_port_clock_$index -net_name eco_port_clock_$index
    utl::info FLW 9603 [format "%s was %.1f ps ahead of the mean arrival; one more stage." [get_full_name $pin] [expr {-$offset}]]
    incr index
  }

  # Clock buffers beside the straps (flow/upp_part/straps.tcl)
  source $::env(PART_ROOT)/flow/upp_part/straps.tcl
  set moved [clock_buffers_to_straps]
}

# Hold repair
# Added cells get a site of room on each side. Packed against locked neighbours,
# their pins lost access and detailed routing stalled near them.
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -verbose
set added [lmap inst [$block getInsts] { expr {[dict exists $before [$inst getName]] ? [continue] : [$inst getName]} }]
utl::info FLW 9606 "[llength $added] cells added by the repairs."
if {[llength $added]} {
  set_placement_padding -instances [get_cells $added] -left $::env(ECO_PADDING_SITES) -right $::env(ECO_PADDING_SITES)
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of the nets whose pins changed or moved are rebuilt.
set moved_nets {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set moved_nets [[$iterm getNet] getName] 1 }
  }
}
set rebuilt 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set now [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
  if {[dict exists $net_pins [$net getName]] && [dict get $net_pins [$net getName]] eq $now
      && ![dict exists $moved_nets [$net getName]]} { continue }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  # The tree's double-spacing rule on a rebuilt clock net gave 1,593 spacing
  # violations against the M1 and M2 rails in the first ECO, so these nets take
  # the default rule.
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
  incr rebuilt
}
utl::info FLW 9601 "$rebuilt nets to route again."
global_route -end_incremental

# The router can stop on a pin that lost its access points, on a net that the repair
# never touched (DRT-1231). In two runs the same two scan pins lost them, and routing
# those nets again alone stopped at the same pins. Such a cell moves to free sites
# nearby, its nets are routed again, and the route starts over.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} { break }
  set stuck [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$attempt == 4 || ![llength $stuck]} { error $message }
  set cells {}
  foreach {line name} $stuck {
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    dict set cells [$inst getName] $inst
    utl::info FLW 9605 "[$inst getName] moves for $name."
  }
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -instances [get_cells [dict keys $cells]] \
    -left [expr {2 * $::env(ECO_PADDING_SITES)}] -right [expr {2 * $::env(ECO_PADDING_SITES)}]
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  dict for {name inst} $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/5_4_eco.odb
