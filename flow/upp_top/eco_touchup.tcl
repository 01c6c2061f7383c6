# upp_top touch-up ECO on the ECO's routed database, timed on that database's own
# extraction (flow/upp_top/eco_extract.tcl)
#
# The ECO times every net that its repairs change on placement estimates, and the
# route then gives those nets other delays: on the seventh attempt the ECO read
# hold +6.0 ps where sign-off read -20.4 ps at FF, and slew at SS on the input
# buffers' nets under the limit where sign-off found 77 pins over. The ECO's own
# timing on the final database's extraction read within 4 ps of sign-off on the
# failing paths (runs/upp_top_eco_5.rst). This stage repairs what is left on
# that extraction, so that only the few nets that it changes are estimated, and
# routes them with every other wire kept.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_touchup_in.odb 5_route.sdc
source $::env(TOP_ROOT)/flow/upp_top/net_names.tcl
utl::info FLW 9620 "[rename_nets_apart] nets renamed apart from instances of the same name."
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_5_touchup.spef
}
source $::env(TOP_ROOT)/flow/common/port_budgets.tcl
read_port_budgets $::env(TOP_TIMING_SDC)
source $::env(TOP_ROOT)/flow/common/slack_report.tcl
source $::env(TOP_ROOT)/flow/common/clock_gates.tcl
# Slack, port skew and electrical misses, and the worst endpoints into reports
# named with the round and the suffix
proc touchup_report {suffix} {
  report_corner_slack
  report_port_skew $::env(TOP_ECO_PORT_SKEW_PS)
  report_check_types -max_slew -max_capacitance -violators
  set prefix $::env(REPORTS_DIR)/5_5_touchup_$::env(TOP_TOUCHUP_ROUND)
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > ${prefix}_setup$suffix.rpt
  report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end > ${prefix}_hold$suffix.rpt
}
touchup_report _before

set block [ord::get_db_block]
source $::env(TOP_ROOT)/flow/common/eco_nets.tcl
set pins_before [eco_net_pins $block]

# Hold buffers on the paths that miss setup at SS come out where the paths through
# them hold by more than the unpad margin at both corners, a margin that covers the
# buffer's own delay; hold repair below puts back what hold then needs, where setup
# allows. On the seventh attempt the route stage's hold buffer on cp_data[0] (30 ps
# at SS) stood on the worst setup path, while hold through it held by 107 ps at FF
# and 145 ps at SS (runs/upp_top_eco_5.rst).
# Each search frees the paths of the one before, so the pins are read first.
set setup_pins {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 \
                    -endpoint_path_count 1 -corner slow] {
  foreach pin [[$path_end path] pins] { lappend setup_pins [get_full_name $pin] }
}
set unpadded {}
set seen {}
foreach pin_name [lsort -unique $setup_pins] {
  set slash [string last / $pin_name]
  if {$slash < 0} { continue }
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL" || ![string match hold* [$inst getName]] || ![is_buffer_inst $inst]} { continue }
  if {[dict exists $seen [$inst getName]]} { continue }
  dict set seen [$inst getName] 1
  set output [get_pins [$inst getName]/[[[$inst getFirstOutput] getMTerm] getName]]
  set spare 1
  foreach corner {slow fast} {
    set hold_end [lindex [find_timing_paths -through $output -path_delay min -corner $corner] 0]
    if {$hold_end eq ""} { continue }
    set slack_ps [expr {[$hold_end slack] * 1e12}]
    if {$slack_ps < $::env(TOP_TOUCHUP_UNPAD_MARGIN_PS)} { set spare 0 }
    utl::info FLW 9671 [format "%s at %s: hold through it %.1f ps." [$inst getName] $corner $slack_ps]
  }
  if {$spare} { lappend unpadded [$inst getName] }
}
utl::info FLW 9672 "[llength $unpadded] hold buffers on setup paths come out: $unpadded"

# Everything placed stays where it is: only the cells added or resized here move.
remove_fillers
set locked [eco_lock_placed $block]
source $::env(TOP_ROOT)/flow/upp_top/eco_global_route.tcl
eco_start_global_route

set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
# Cells resized since `before`, but for swaps to another threshold voltage: the
# kit's flavours of a cell differ only in the threshold layers of their LEF
# obstructions, so a swapped cell keeps its place and its wires. A resized cell is
# legalised again and its nets are routed again.
proc touchup_resized {block before} {
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name] || [dict get $before $name] eq $master} { continue }
    if {[regsub {_(L|R|SL)$} [dict get $before $name] {}] eq [regsub {_(L|R|SL)$} $master {}]} { continue }
    lappend resized $name
  }
  return $resized
}

# The repairs estimate the nets that they change from placement; without the
# estimate they read those nets on wire load models, which this platform lacks
# (EST-0027). The estimate comes after the edits above: the repairs stopped on
# edits made after it (EST-0104). The nets that the route builds again are timed
# on the estimate, every other net on the extraction, in one SPEF a corner
# (flow/common/spef_nets.py).
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
if {$::env(TOP_TOUCHUP_ROUND) > 1} {
  set_wire_rc -signal -layer $::env(TOP_TOUCHUP_LATER_SIGNAL_LAYER)
}
proc touchup_time {names} {
  set spef $::env(RESULTS_DIR)/5_5_touchup
  estimate_parasitics -placement -spef_file ${spef}_estimate.spef
  set file [open ${spef}_merged_nets.txt w]
  foreach name $names { puts $file $name }
  close $file
  foreach corner {slow fast} {
    exec python3 $::env(TOP_ROOT)/flow/common/spef_nets.py ${spef}.spef ${spef}_merged_nets.txt \
      ${spef}_estimate_$corner.spef ${spef}_$corner.spef
    read_spef -corner $corner ${spef}_$corner.spef
  }
}
# The nets that the route builds again: the clock nets routed above, those that
# took a removed buffer's loads, those whose pins changed, and those on a resized
# cell, whose wires go although their pins are unchanged
proc touchup_estimated_nets {block rerouted pins_before before} {
  set changed $rerouted
  dict for {name pins} [eco_net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { lappend changed $name }
  }
  foreach name [touchup_resized $block $before] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend changed [$net getName] }
    }
  }
  return [lsort -unique $changed]
}

# Clock cells that the repairs leave alone: clock gates whose port registers come
# late are fed again on their clock pin, the port registers' clock leaves are
# sized towards the mean arrival and those still late fed again, and clock gates
# whose enable misses setup swap to the low threshold voltage
# (flow/upp_top/port_skew.tcl, flow/upp_top/eco_clock.tcl). The added buffers are
# legalised and their nets routed on their own below, with those of the resized
# buffers; swapped cells keep their place and wires.
source $::env(TOP_ROOT)/flow/upp_top/port_skew.tcl
source $::env(TOP_ROOT)/flow/upp_top/eco_clock.tcl
# The fed gates and leaves, timed with their lines on estimates, are tuned by
# whole buffers (flow/upp_top/port_skew.tcl), in rounds. Returns the added buffers
# as they then stand.
proc touchup_tune_feeds {fed clock_added} {
  set block [ord::get_db_block]
  for {set round 0} {$round <= $::env(TOP_TOUCHUP_FEED_TUNE_ROUNDS)} {incr round} {
    # The lines' nets are named after their buffers (SPEF reads such a net as a pin).
    utl::info FLW 9620 "[rename_nets_apart] nets renamed apart from instances of the same name."
    touchup_time [touchup_estimated_nets $block {} $::pins_before $::before]
    report_port_skew $::env(TOP_ECO_PORT_SKEW_PS)
    if {$round == $::env(TOP_TOUCHUP_FEED_TUNE_ROUNDS) || ![llength $fed]} { break }
    lassign [tune_feeds $fed $clock_added $::env(TOP_TOUCHUP_GATE_AIM_PS) $::env(TOP_TOUCHUP_GATE_TOLERANCE_PS) \
      $::env(CTS_CLOCK_BUFFER) $::env(TOP_ECO_CLOCK_STAGE_PS)] tuned trimmed
    set clock_added [concat [lmap name $clock_added { expr {$name in $trimmed ? [continue] : $name} }] $tuned]
    if {![llength $tuned] && ![llength $trimmed]} { break }
  }
  return $clock_added
}
# Port registers still late behind a leaf of the register tree: the leaf is fed
# again as the ECO does (flow/upp_top/eco_clock.tcl), from the nearest point of
# the ungated tree that is early enough, with lines named prefix_N_M; the fed
# leaves and the gates named are then tuned. Leaves whose port registers then
# stand early get buffers at their input, by the same tuning. Returns the added
# buffers as they then stand.
proc touchup_leaf_feeds {gates clock_added prefix} {
  lassign [eco_port_registers {scan_en}] ports mean fast_mean arrivals
  lassign [eco_refeed_late_leaves $ports $mean $arrivals $::env(TOP_TOUCHUP_LEAF_LATE_PS) \
    $::env(TOP_TOUCHUP_GATE_AIM_PS) [[ord::get_db] findMaster $::env(CTS_CLOCK_BUFFER)] \
    $::env(TOP_ECO_CLOCK_SPAN_UM) $::env(TOP_ECO_CLOCK_STAGE_PS) $::env(TOP_ECO_CLOCK_WIRE_PS) \
    $::env(TOP_ECO_CLOCK_STAGES) $prefix [port_skew_ungated_taps clk]] leaves_fed leaf_cells
  utl::info FLW 9697 "[llength $leaves_fed] leaves of late port registers fed again through [llength $leaf_cells] buffers."
  lappend clock_added {*}$leaf_cells
  set clock_added [touchup_tune_feeds [concat $gates $leaves_fed] $clock_added]
  set early_leaves [port_skew_early_leaves $::env(TOP_TOUCHUP_LEAF_LATE_PS)]
  utl::info FLW 9698 "[llength $early_leaves] leaves of early port registers: $early_leaves"
  if {[llength $early_leaves]} {
    set clock_added [touchup_tune_feeds $early_leaves $clock_added]
  }
  return $clock_added
}
set clock_added {}
if {$::env(TOP_TOUCHUP_PORT_SKEW) && $::env(TOP_TOUCHUP_ROUND) == 1} {
  lassign [refeed_late_gates $::env(TOP_TOUCHUP_GATE_LATE_PS) $::env(TOP_TOUCHUP_GATE_AIM_PS) \
    $::env(CTS_CLOCK_BUFFER) $::env(TOP_ECO_CLOCK_SPAN_UM) $::env(TOP_ECO_CLOCK_STAGE_PS) \
    $::env(TOP_ECO_CLOCK_WIRE_PS) $::env(TOP_ECO_CLOCK_STAGES)] clock_added gate_lines unloaded
  set locked [lmap inst $locked { expr {$inst in $unloaded ? [continue] : $inst} }]
  foreach inst $unloaded {
    set output [gate_output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  utl::info FLW 9688 "[llength $clock_added] buffers added on the clock gates fed again, [llength $unloaded] buffers left without loads removed."
  set clock_added [touchup_tune_feeds [dict keys $gate_lines] $clock_added]
  balance_port_skew $::env(TOP_TOUCHUP_LATE_PS) $::env(TOP_TOUCHUP_EARLY_PS) $::env(TOP_TOUCHUP_LATE_LEAF) \
    $::env(TOP_TOUCHUP_LATE_DRIVER) $::env(TOP_TOUCHUP_DRIVER_SLEW_PS) $::env(TOP_TOUCHUP_CLOCK_SLEW_PS) \
    $::env(TOP_TOUCHUP_EARLY_LEVELS)
  report_port_skew $::env(TOP_ECO_PORT_SKEW_PS)
  set clock_added [touchup_leaf_feeds [dict keys $gate_lines] $clock_added port_skew_leaf]
} elseif {$::env(TOP_TOUCHUP_PORT_SKEW) && $::env(TOP_TOUCHUP_ROUND) <= $::env(TOP_TOUCHUP_LEAF_FEED_ROUNDS)} {
  report_port_skew $::env(TOP_ECO_PORT_SKEW_PS)
  set clock_added [touchup_leaf_feeds {} $clock_added port_skew_leaf_r$::env(TOP_TOUCHUP_ROUND)]
}
speed_failing_gates

# Guides of the tree's inner nets (every load a buffer or a clock gate) along
# layers under the clock's lowest layer, in um: a guide's length less its width,
# so that the one-cell guides at the pins count nothing. The router gives the
# leaves' nets, which reach the registers, the signal layers.
proc touchup_low_guides_um {block names} {
  set low [[[ord::get_db_tech] findLayer $::env(TOP_MIN_CLOCK_ROUTING_LAYER)] getRoutingLevel]
  set dbu [$block getDbUnitsPerMicron]
  set total 0
  foreach name $names {
    set net [$block findNet $name]
    set inner 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_buffer_inst [$iterm getInst]] && ![is_gate_inst [$iterm getInst]]} { set inner 0 }
    }
    if {!$inner} { continue }
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] >= $low} { continue }
      set box [$guide getBox]
      incr total [expr {abs([$box dx] - [$box dy])}]
    }
  }
  return [format %.1f [expr {double($total) / $dbu}]]
}
# The clock nets on resized or added clock buffers are routed first, in an incremental
# route of their own. In the second form, routed together with the repairs' nets,
# the two level-4 nets whose drivers were resized came out with 63 and 88 um of
# M4 (one had run on M6 alone, the other had 81 um of M4 already), and the
# leaves at their far ends saw 155 to 163 ps of slew at SS
# (runs/upp_top_touchup_2.rst). The same resizes routed alone, in a probe on the
# touch-up's input, put both on M5 and M6; in the stage, 19 of the 21 inner clock
# nets so routed stayed on M5 to M7 (runs/upp_top_touchup_3.rst). The buffers
# stay where this legalises them, and their nets are timed on estimates below.
set clock_resized [concat [touchup_resized $block $before] $clock_added]
set clock_routed {}
if {[llength $clock_resized]} {
  eco_pad_cells $clock_resized $::env(TOP_ECO_PADDING_SITES)
  foreach name $clock_resized { [$block findInst $name] setPlacementStatus PLACED }
  detailed_placement
  foreach name $clock_resized {
    set inst [$block findInst $name]
    $inst setPlacementStatus LOCKED
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend clock_routed [$net getName] }
    }
  }
  set clock_routed [lsort -unique $clock_routed]
  set rebuilt [eco_drop_changed_wires $block $pins_before $clock_resized {} {}]
  utl::info FLW 9694 "[llength $clock_resized] resized or added clock buffers legalised, $rebuilt nets routed on their own."
  global_route -end_incremental -allow_congestion
  utl::info FLW 9695 "Their guides run [touchup_low_guides_um $block $clock_routed] um under $::env(TOP_MIN_CLOCK_ROUTING_LAYER)."
  eco_start_global_route
  foreach name $clock_resized { dict set before $name [[[$block findInst $name] getMaster] getName] }
}
# The clock nets and scan_en keep their wires from here on, with the pins that
# they now have.
set kept_nets [eco_clock_and_scan_nets $block clk scan_en]
set kept {}
foreach net $kept_nets { dict set kept [get_full_name $net] 1 }
utl::info FLW 9670 "[dict size $kept] clock and scan enable nets keep their wires."
# The buffers on them keep their masters, so that those nets keep their pins
# (flow/common/eco_nets.tcl); clock gates stay free, with their masters barred.
# The registers on them are not kept either, so that hold repair can buffer their
# data inputs; the scan flops are in DONT_USE_CELLS, so the repairs resize none
# of them.
set kept_cells [eco_kept_buffers $kept_nets]
utl::info FLW 9678 "[llength $kept_cells] clock and scan enable buffers keep their masters."
set kept_cells [eco_get_cells $kept_cells]
set kept_pins [eco_net_pins $block]
set_dont_touch $kept_nets
set_dont_touch $kept_cells
set_dont_use $::env(DONT_USE_CELLS)
# The loads of each such buffer go onto its input net, in the database, whose
# callbacks mark the changed nets for estimation. remove_buffers stopped here on
# the parasitics read from the extraction (EST-0104).
proc touchup_unbuffer {inst} {
  set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
  set output [$inst getFirstOutput]
  set in_net [$input getNet]
  set out_net [$output getNet]
  if {[llength [$out_net getBTerms]]} { return 0 }
  set loads [lmap iterm [$out_net getITerms] { expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
  $input disconnect
  $output disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return 1
}
set gone {}
foreach name $unpadded { dict set gone $name 1 }
set locked [lmap inst $locked { expr {[dict exists $gone [$inst getName]] ? [continue] : $inst} }]
set removed 0
set merged {}
foreach name $unpadded {
  set inst [$block findInst $name]
  set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
  set net_name [[$input getNet] getName]
  if {[touchup_unbuffer $inst]} {
    incr removed
    dict set merged $net_name 1
  }
}
utl::info FLW 9676 "$removed hold buffers removed."

set changed [touchup_estimated_nets $block [concat [dict keys $merged] $clock_routed] $pins_before $before]
touchup_time $changed
utl::info FLW 9679 "[llength $changed] nets on estimates before the repairs, every other net on the extraction."
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/5_5_touchup_$::env(TOP_TOUCHUP_ROUND)_setup_paths_before.rpt
# Design repair aims under the limits by a margin, since the nets that it buffers
# are timed on estimates.
# Each repair re-estimates every net that it touches, and a resized cell on a long
# net then reads that net on placement estimates: on the first round's database the
# setup repair read eg_ready[1]'s net 23 ps slower than extracted (it runs on M7)
# once it tried a move there, and hold repair read the 19.5 fF net of bf_data[991]'s
# input buffer slower than the route gave (runs/upp_top_touchup_1.rst). After each
# pass, only the nets that the route builds again stay on estimates, every other
# net goes back to the extraction, and the next pass repairs what that shows.
for {set pass 1} {$pass <= $::env(TOP_TOUCHUP_PASSES)} {incr pass} {
  repair_design -slew_margin $::env(TOP_TOUCHUP_SLEW_MARGIN) -cap_margin $::env(TOP_TOUCHUP_SLEW_MARGIN) -verbose
  repair_timing -setup -setup_margin $::env(TOP_TOUCHUP_SETUP_MARGIN_PS) -verbose
  repair_timing -hold -hold_margin $::env(TOP_TOUCHUP_HOLD_MARGIN_PS) \
    -setup_margin $::env(TOP_TOUCHUP_HOLD_SETUP_MARGIN_PS) -verbose
  set changed [touchup_estimated_nets $block [concat [dict keys $merged] $clock_routed] $pins_before $before]
  touchup_time $changed
  utl::info FLW 9677 "Pass $pass: [llength $changed] nets on estimates, every other net on the extraction."
  report_corner_slack
}
unset_dont_touch $kept_nets
unset_dont_touch $kept_cells

set added [lmap inst [$block getInsts] {
  expr {[dict exists $before [$inst getName]] ? [continue] : [$inst getName]}
}]
set resized [touchup_resized $block $before]
foreach name $resized { [$block findInst $name] setPlacementStatus PLACED }
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [[$inst getMaster] getName]} { incr swapped }
}
set swapped [expr {$swapped - [llength $resized]}]
utl::info FLW 9673 "[llength $added] cells added, [llength $resized] resized and [llength $clock_resized] clock buffers resized, $swapped swapped in threshold voltage, $removed removed by the touch-up."
set moving [concat $added $resized]
if {[llength $moving]} {
  eco_pad_cells $moving $::env(TOP_ECO_PADDING_SITES)
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

touchup_report ""
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/5_5_touchup_$::env(TOP_TOUCHUP_ROUND)_setup_paths.rpt
report_checks -path_delay min -group_path_count 8 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/5_5_touchup_$::env(TOP_TOUCHUP_ROUND)_hold_paths.rpt
if {[info exists ::env(TOP_TOUCHUP_REPAIR_ONLY)]} {
  utl::info FLW 9674 "Stopped before routing (TOP_TOUCHUP_REPAIR_ONLY)."
  write_db $::env(RESULTS_DIR)/5_5_touchup_repaired.odb
  exit
}

# Wires of the nets whose pins changed, or whose cells were resized, are rebuilt;
# every other wire stays.
set rebuilt [eco_drop_changed_wires $block $pins_before $resized $kept $kept_pins]
utl::info FLW 9675 "$rebuilt nets to route again."
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/5_5_touchup_$::env(TOP_TOUCHUP_ROUND)_congestion.rpt
if {[llength $clock_routed]} {
  utl::info FLW 9696 "The clock nets routed on their own: guides [touchup_low_guides_um $block $clock_routed] um under $::env(TOP_MIN_CLOCK_ROUTING_LAYER)."
}

# The detailed route runs in sessions of its own (flow/upp_top/eco_touchup_route.tcl),
# from this database and the names of the cells added here.
set file [open $::env(RESULTS_DIR)/5_5_touchup_added.txt w]
foreach name $added { puts $file $name }
close $file
write_db $::env(RESULTS_DIR)/5_5_touchup_preroute.odb
