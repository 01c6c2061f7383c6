# upp_top partition clock feeds balanced on the ECO's routed database
#
# The tree step balanced each pair's feed on placement estimates
# (flow/upp_top/post_cts.tcl). On the routed wires three of the four pairs came
# out late: on the fourth attempt's final database u_part0 and u_part1 missed
# hold at FF by 21.0 ps on their inputs while the paths out of them held 108 ps,
# and their scan outputs missed setup at SS by up to 63.3 ps while their inputs
# had 138 ps (runs/upp_top_eco_4.rst). The outer pairs' feeds are repeaters
# alone, and a repeater taken out of one made it later, not earlier, so a pair is
# moved earlier by delaying everything else: stages at the spine tree's root, and
# as many at every pair as it is not to move.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
source $::env(TOP_ROOT)/flow/upp_top/net_names.tcl
utl::info FLW 9690 "[rename_nets_apart] nets renamed apart from instances of the same name."
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_5_feeds.spef
}
source $::env(TOP_ROOT)/flow/common/port_budgets.tcl
read_port_budgets $::env(TOP_TIMING_SDC)
source $::env(TOP_ROOT)/flow/common/slack_report.tcl
report_corner_slack
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Worst slack in ps of the paths into a pair's pins or out of them
proc feed_worst {delay corner direction names} {
  if {$direction eq "into"} {
    set pins [get_pins -of_objects [get_cells $names] -filter "direction == input && name != clk"]
    set paths [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -from [get_cells $names] -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1]
  }
  set worst 1e9
  foreach path $paths { set worst [expr {min($worst, [get_property $path slack])}] }
  return $worst
}

proc feed_slacks {names} {
  return [list [feed_worst min fast into $names] [feed_worst min fast out_of $names] \
    [feed_worst max slow into $names] [feed_worst max slow out_of $names]]
}

set pairs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "upp_part"} { continue }
  regexp {(\d+)$} [$inst getName] -> index
  dict lappend pairs [expr {$index / 2}] [$inst getName]
}
set pairs [lsort -integer -stride 2 -index 0 $pairs]

# Stacks beside the pins: each new stage goes where the pair's feed ends
proc feed_stage {master name x y pins} {
  set block [ord::get_db_block]
  set from [[lindex $pins 0] getNet]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $from
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $name
}

set master [[ord::get_db] findMaster $::env(CTS_CLOCK_BUFFER)]
set root_net [[$block findBTerm clk] getNet]
set spine_pins {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && ![string match clock_feed_* [[$iterm getInst] getName]]} { lappend spine_pins $iterm }
}
lassign [[lindex $spine_pins 0] getAvgXY] found root_x root_y
# Stages each pair moves earlier: the count that gives the best of its four worst
# slacks, hold at FF and setup at SS into and out of its pins, with a stage's delay
# measured on the stacked delay stages of the feeds (eco.mk). Slacks are read once,
# on the extraction: a stage added in this session leaves the nets that it splits
# partly annotated, and on a probe the first spine stage read 3 ps earlier, not
# 23 ps later.
set stage_ss $::env(TOP_FEED_STAGE_SS_PS)
set stage_ff $::env(TOP_FEED_STAGE_FF_PS)
set moves {}
dict for {pair names} $pairs {
  lassign [feed_slacks $names] hold_in hold_out setup_in setup_out
  set best_k 0
  set best -1e9
  for {set k 0} {$k <= $::env(TOP_FEED_MAX_STAGES)} {incr k} {
    set worst [expr {min($hold_in + $k * $stage_ff, $hold_out - $k * $stage_ff, \
      $setup_in - $k * $stage_ss, $setup_out + $k * $stage_ss)}]
    if {$worst > $best + 0.5} {
      set best $worst
      set best_k $k
    }
  }
  dict set moves $pair $best_k
  utl::info FLW 9691 [format "partitions %s: hold into %.1f, out of %.1f at FF; setup into %.1f, out of %.1f at SS; %d stages earlier, %.1f ps worst after" \
    $names $hold_in $hold_out $setup_in $setup_out $best_k $best]
}
set spine_stages [tcl::mathfunc::max {*}[dict values $moves]]
set added {}
for {set stage 0} {$stage < $spine_stages} {incr stage} {
  lappend added [feed_stage $master eco_spine_delay_$stage $root_x $root_y $spine_pins]
  set spine_pins [list [[$block findInst eco_spine_delay_$stage] findITerm A]]
}
dict for {pair names} $pairs {
  set pins [lmap name $names { [$block findInst $name] findITerm clk }]
  set driver [[[lindex $pins 0] getNet] getFirstOutput]
  lassign [[$driver getInst] getLocation] x y
  for {set stage [dict get $moves $pair]} {$stage < $spine_stages} {incr stage} {
    lappend added [feed_stage $master eco_feed_${pair}_delay_$stage $x $y $pins]
  }
}
utl::info FLW 9693 "$spine_stages stages at the spine's root, [llength $added] in all."
if {[info exists ::env(TOP_FEED_REPORT_ONLY)]} { exit }
set names [open $::env(RESULTS_DIR)/5_5_feeds_added.txt w]
puts $names [join $added "\n"]
close $names
if {![llength $added]} {
  write_db $::env(RESULTS_DIR)/5_5_feeds_placed.odb
  exit
}

# Placement and global routing of the new stages: only they move, and only their
# nets and the nets that they split lose their wires (flow/upp_top/feed_route.tcl
# routes them).
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -instances [get_cells $added] -left $::env(TOP_ECO_PADDING_SITES) -right $::env(TOP_ECO_PADDING_SITES)
detailed_placement
check_placement -verbose
foreach inst $locked { $inst setPlacementStatus PLACED }

source $::env(TOP_ROOT)/flow/upp_top/eco_global_route.tcl
::eco_start_global_route
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -allow_congestion
write_db $::env(RESULTS_DIR)/5_5_feeds_placed.odb
