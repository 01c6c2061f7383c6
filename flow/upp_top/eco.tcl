# upp_top ECO on the routed database: clock re-feeds, then slew, setup and hold
# repair against extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
# The extraction renamed the same nets (flow/upp_top/eco_extract.tcl): without it
# OpenSTA left the partitions' clock feeds and the scan enable tree unannotated,
# and the ECO timed the feeds on placement estimates (runs/upp_top_eco_3.rst).
source $::env(TOP_ROOT)/flow/upp_top/net_names.tcl
utl::info FLW 9620 "[rename_nets_apart] nets renamed apart from instances of the same name."
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
source $::env(TOP_ROOT)/flow/common/port_budgets.tcl
read_port_budgets $::env(TOP_TIMING_SDC)
source $::env(TOP_ROOT)/flow/common/slack_report.tcl
report_corner_slack
report_port_skew $::env(TOP_ECO_PORT_SKEW_PS)

# Stages for the partition clock feeds, read on the extraction before any change
# (flow/upp_top/eco_feeds.tcl)
source $::env(TOP_ROOT)/flow/common/clock_gates.tcl
source $::env(TOP_ROOT)/flow/upp_top/eco_feeds.tcl
set feed_moves [feed_plan $::env(TOP_FEED_STAGE_SS_PS) $::env(TOP_FEED_STAGE_FF_PS) $::env(TOP_FEED_MAX_STAGES)]

# Pins of every signal net, to find the nets that the ECO changes
# (flow/common/eco_nets.tcl)
set block [ord::get_db_block]
source $::env(TOP_ROOT)/flow/common/eco_nets.tcl
set net_pins [eco_net_pins $block]

# The nets listed in names_file on their global routes, every other net as
# extracted, in one SPEF a corner: out_prefix_slow.spef and out_prefix_fast.spef.
# The estimate writes a file a corner, named with the corner.
proc eco_groute_spefs {names_file groute_prefix out_prefix} {
  estimate_parasitics -global_routing -spef_file $groute_prefix.spef
  foreach corner {slow fast} {
    exec python3 $::env(TOP_ROOT)/flow/common/spef_nets.py $::env(RESULTS_DIR)/5_4_eco.spef \
      $names_file ${groute_prefix}_$corner.spef ${out_prefix}_$corner.spef
  }
}

# Global routing as in the route stage (flow/upp_top/eco_global_route.tcl).
# Without it, the first ECO to reach a final database routed its changed nets
# around the lower partitions on M2 to M4: a 144 um input net read 59.3 fF and
# 1,155 ps of slew at SS, against 33.4 fF on M7 in v6 (runs/upp_top_eco_2.rst).
source $::env(TOP_ROOT)/flow/upp_top/eco_global_route.tcl

# Everything placed stays where it is: only the cells added here move.
remove_fillers
set locked [eco_lock_placed $block]
eco_start_global_route
set dbu [$block getDbUnitsPerMicron]

# Clock re-feeds (flow/upp_top/eco_clock.tcl)
# The tree step leaves its nets dont_touch, which stops any reconnection; the
# repairs below get their own list.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] { [$iterm getInst] setDoNotTouch 0 }
}
source $::env(TOP_ROOT)/flow/upp_top/eco_clock.tcl
lassign [eco_refeed_clocks {scan_en} $::env(TOP_ECO_CLOCK_LATE_PS) $::env(TOP_ECO_CLOCK_SLEW_PS) \
  $::env(TOP_ECO_CLOCK_AIM_PS) $::env(TOP_ECO_CLOCK_GAP_UM) $::env(TOP_ECO_CLOCK_SPAN_UM) \
  $::env(TOP_ECO_CLOCK_STAGE_PS) $::env(TOP_ECO_CLOCK_WIRE_PS) $::env(TOP_ECO_CLOCK_STAGES) $::env(CTS_CLOCK_BUFFER)] clock_cells refed
utl::info FLW 9660 "[llength $clock_cells] clock buffers added."
# The feed stages, after the re-feeds, which read arrivals on the extraction
lappend clock_cells {*}[feed_insert $feed_moves $::env(CTS_CLOCK_BUFFER)]
# The re-feeds name each new net after its buffer.
utl::info FLW 9620 "[rename_nets_apart] nets renamed apart from instances of the same name."
if {[llength $clock_cells]} {
  eco_pad_cells $clock_cells $::env(TOP_ECO_PADDING_SITES)
}
detailed_placement

# The changed clock nets are timed on their global routes and every other net on
# the extraction. Placement estimates read the builder's long level-4 nets 40 to
# 90 ps faster than extracted.
global_route -end_incremental -allow_congestion
set clock_pins [eco_net_pins $block]
set changed [open $::env(RESULTS_DIR)/5_4_eco_clock_nets.txt w]
dict for {name pins} $clock_pins {
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne $pins} { puts $changed $name }
}
close $changed
eco_groute_spefs $::env(RESULTS_DIR)/5_4_eco_clock_nets.txt $::env(RESULTS_DIR)/5_4_eco_groute \
  $::env(RESULTS_DIR)/5_4_eco_clock
# The repairs estimate the nets that they change from placement.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_clock_$corner.spef
}
eco_start_global_route
report_corner_slack
report_port_skew $::env(TOP_ECO_PORT_SKEW_PS)
eco_report_clocks [concat $clock_cells $refed] {scan_en} 40
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/5_4_eco_clock_setup.rpt

# Nets that keep their wires
# The repairs must not buffer the clock nets or scan_en.
set kept_nets [eco_clock_and_scan_nets $block clk scan_en]
set_dont_touch $kept_nets
set kept {}
foreach net $kept_nets { dict set kept [get_full_name $net] 1 }
utl::info FLW 9661 "[dict size $kept] clock and scan enable nets keep their wires."

# Slew, setup and hold
# The flow's cell bars hold here too (a delay cell from the hold repair cost the
# partition's first ECO 19.2 ps of setup).
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
set_dont_use $::env(DONT_USE_CELLS)
repair_design -verbose
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_REPAIR_MARGIN_PS) -verbose
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN_PS) -setup_margin $::env(TOP_ECO_SETUP_MARGIN_PS) -verbose
# Design repair again for the nets that the hold buffers slowed. On v6 the 37
# misses that it found were the upper partitions' scan outputs, whose wires cross
# the lower partitions, where no buffer can stand (runs/upp_top_eco_1.rst).
# This pass aims under the limits by a margin (eco.mk). The same margin on the
# first pass buffered 830 nets where it had buffered 233, among them the eg_ready
# inputs, and setup into the merges' clock gates read -29.0 ps after repair.
repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_SLEW_MARGIN) -verbose
# Repeaters on the long nets into the output port buffers that design repair left
# over the slew limit (flow/upp_top/eco_ports.tcl)
source $::env(TOP_ROOT)/flow/upp_top/eco_ports.tcl
set repeaters [eco_repeat_port_nets $::env(TOP_PIN_BUFFER) $::env(TOP_ECO_PORT_REPEATER_SPAN_UM) \
  $::env(TOP_ECO_PORT_REPEATER_SLEW_PS) $::env(TOP_ECO_PORT_REPEATER_LENGTH_UM) $::env(TOP_ECO_PORT_REPEATER_DRIVERS)]
utl::info FLW 9665 "[llength $repeaters] repeaters on output port nets."
# The buffers of the second design repair and the repeaters speed up paths that
# hold repair had padded: on a run without this pass the worst hold went from
# +6.0 ps to -9.0 ps. Hold repair again, last.
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN_PS) -setup_margin $::env(TOP_ECO_SETUP_MARGIN_PS) -verbose
unset_dont_touch $kept_nets
set added [concat $clock_cells [lmap inst [$block getInsts] {
  expr {[dict exists $before [$inst getName]] ? [continue] : [$inst getName]}
}]]
# A resized cell changes its outline in place. Locked, it stays on top of its
# neighbours: on v6 the first attempt left 12 overlaps (runs/upp_top_eco_1.rst).
# It is legalised with the added cells, and its nets are routed again.
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 9662 "[llength $added] cells added and [llength $resized] resized by the ECO."
set moving [concat $added $resized]
if {[llength $moving]} {
  eco_pad_cells $moving $::env(TOP_ECO_PADDING_SITES)
}
detailed_placement
# Stops the stage on any overlap (DPL-0033).
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# With TOP_ECO_GROUTE_REPAIR = 1, the nets that the repairs changed are timed on
# their global routes, and design, setup and hold repair run again on them. The
# repairs time those nets on placement estimates; on the seventh attempt the ECO
# read hold +6.0 ps and sign-off -20.4 ps at FF on its final database, while the
# ECO's own timing on that database's extraction read -19.5 ps
# (runs/upp_top_eco_5.rst).
if {$::env(TOP_ECO_GROUTE_REPAIR)} {
  global_route -end_incremental -allow_congestion
  set resized_now {}
  foreach name $resized { dict set resized_now $name 1 }
  set changed_count 0
  set changed_file [open $::env(RESULTS_DIR)/5_4_eco_changed_nets.txt w]
  dict for {name pins} [eco_net_pins $block] {
    set touched [expr {![dict exists $net_pins $name] || [dict get $net_pins $name] ne $pins}]
    foreach pin $pins {
      if {[dict exists $resized_now [lindex $pin 0]]} { set touched 1 }
    }
    if {$touched} {
      puts $changed_file $name
      incr changed_count
    }
  }
  close $changed_file
  eco_groute_spefs $::env(RESULTS_DIR)/5_4_eco_changed_nets.txt $::env(RESULTS_DIR)/5_4_eco_groute2 \
    $::env(RESULTS_DIR)/5_4_eco_changed
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_changed_$corner.spef
  }
  utl::info FLW 9666 "$changed_count changed nets timed on their global routes."
  eco_start_global_route
  report_corner_slack
  report_check_types -max_slew -max_capacitance -violators
  set locked [eco_lock_placed $block]
  set before_second [dict create]
  foreach inst [$block getInsts] { dict set before_second [$inst getName] [[$inst getMaster] getName] }
  set_dont_touch $kept_nets
  repair_design -verbose
  repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_REPAIR_MARGIN_PS) -verbose
  repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN_PS) -setup_margin $::env(TOP_ECO_SETUP_MARGIN_PS) -verbose
  unset_dont_touch $kept_nets
  set second {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_second $name]} {
      lappend second $name
    } elseif {[dict get $before_second $name] ne [[$inst getMaster] getName]} {
      # legalised with the added cells, and its nets routed again, as above
      $inst setPlacementStatus PLACED
      if {$name ni $resized} { lappend resized $name }
      lappend second $name
    }
  }
  utl::info FLW 9667 "[llength $second] cells added or resized on the global routes."
  if {[llength $second]} {
    eco_pad_cells $second $::env(TOP_ECO_PADDING_SITES)
    foreach name $second {
      if {![dict exists $before_second $name]} { lappend added $name }
    }
  }
  detailed_placement
  check_placement -verbose
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
report_corner_slack
report_port_skew $::env(TOP_ECO_PORT_SKEW_PS)
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/5_4_eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/5_4_eco_hold.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/5_4_eco_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/5_4_eco_hold_paths.rpt
if {[info exists ::env(TOP_ECO_REPAIR_ONLY)]} {
  utl::info FLW 9663 "Stopped before routing (TOP_ECO_REPAIR_ONLY)."
  write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
  exit
}

# Wires of the nets whose pins changed, or whose cells were resized, are rebuilt.
# With TOP_ECO_ROUTE_FRESH = 1, route_eco below drops every wire after the
# incremental global route, and the router starts from the guides alone; with 2,
# the clock and scan enable nets that the ECO left alone keep their wires.
set rebuilt [eco_drop_changed_wires $block $net_pins $resized $kept $clock_pins]
utl::info FLW 9664 "$rebuilt nets to route again."
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt

# Detailed routing to the end of its schedule, with the partition ECO's handling of
# pins that lose their access points (flow/common/eco_route.tcl)
source $::env(TOP_ROOT)/flow/common/eco_route.tcl
route_eco $added $kept $::env(REPORTS_DIR)/5_4_eco_drc.rpt $::env(TOP_ECO_CLEAR_UM) $::env(TOP_ECO_CLEAR_PINS) \
  $::env(TOP_ECO_ROUTE_FRESH)

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/5_4_eco.odb
