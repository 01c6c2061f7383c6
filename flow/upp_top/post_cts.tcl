# After the clock tree: the partitions onto the tree, constraints against it, then repair
# The port budgets count from the built tree here; this step's SDC leaves them out,
# and each later step reads them again on its own parasitics
# (flow/common/port_budgets.tcl).
estimate_parasitics -placement
source $::env(TOP_ROOT)/flow/common/port_budgets.tcl
read_port_budgets $::env(TOP_TIMING_SDC)
write_sdc_without_port_budgets
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Mean clock arrival of the spine registers
set total 0.0
set register_pins [lmap pin [all_registers -clock_pins] {
  expr {[get_property [get_cells -of_objects $pin] ref_name] eq "upp_part" ? [continue] : $pin}
}]
foreach pin $register_pins {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$total / [llength $register_pins]}]
utl::info FLW 191 [format "%d spine registers, mean clock arrival %.1f ps" [llength $register_pins] $mean]

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {[llength $pins] ? $total / [llength $pins] : 0.0}]
}

# Clock gates to the mean arrival
# The tree builder balances gated branches coarsely: on the partition's second
# views, after the tree, the second egress merge's gated data registers came 40 ps
# before the spine's mean at SS, and one skid bank had come 72 ps after it in an
# earlier run, which failed the port skew limit. Each gate whose registers are on
# average more than TOP_GATE_SKEW_PS from the mean moves one stage down or up the
# tree a round (flow/common/clock_gates.tcl).
source $::env(TOP_ROOT)/flow/common/clock_gates.tcl
set buffer_master [[ord::get_db] findMaster $::env(CTS_CLOCK_BUFFER)]
set gates [centre_clock_gates $register_pins $buffer_master $::env(TOP_GATE_SKEW_PS) \
  $::env(TOP_GATE_ROUNDS) gate_clock]

# Ungated registers to the mean arrival
# The builder pads the ungated branches with chains of single-load buffers to match
# the gated ones, and the valid, ready and reset registers at their ends came 45 to
# 88 ps after the mean. An early register gets one more stage beside it, shared by
# the early registers of its net. Where the registers of a net are on average late,
# the net skips one buffer of the chain above it: its driver takes its input from
# the chain one buffer further up, provided that buffer drives nothing else, so no
# other net's load or arrival changes. A move that leaves the registers further
# from the mean is taken back, and that net or register stays where it is.
# The first form moved a late register up onto its driver's input net. That net's
# other loads then slowed, and the second egress merge's ready registers went from
# 56 to 150 ps after the mean at SS (runs/upp_top_grt_8.rst).
proc ungated_offset {pins mean} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise] - $mean}] }
  return [expr {$total / [llength $pins]}]
}
set ungated {}
foreach pin $register_pins {
  set iterm [sta::sta_to_db_pin $pin]
  if {![llength [clock_pin_gates $iterm]]} { lappend ungated $pin }
}
set register_moves {}
set frozen_nets {}
for {set round 1} {$round <= $::env(TOP_GATE_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set mean [mean_arrival $register_pins]
  set early_pins {}
  set late_nets {}
  foreach pin $ungated {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    set iterm [sta::sta_to_db_pin $pin]
    set name [get_full_name $pin]
    if {[dict exists $register_moves $name]} { continue }
    if {$offset < -$::env(TOP_GATE_SKEW_PS)} {
      dict lappend early_pins [$iterm getNet] $iterm
      dict set register_moves $name down
    } else {
      dict lappend late_nets [[$iterm getNet] getName] $pin
    }
  }

  # Late nets skip one chain buffer.
  set undo {}
  dict for {net_name pins} $late_nets {
    if {[dict exists $frozen_nets $net_name]} { continue }
    set offset [ungated_offset $pins $mean]
    if {$offset <= $::env(TOP_GATE_SKEW_PS)} { continue }
    set driver [[$block findNet $net_name] getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer_inst [$driver getInst]]} { continue }
    set input [[[$driver getInst] findITerm A] getNet]
    set loads 0
    foreach iterm [$input getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    set chain [$input getFirstOutput]
    if {$loads != 1 || $chain eq "NULL" || ![is_buffer_inst [$chain getInst]]} { continue }
    set chain_input [[$chain getInst] findITerm A]
    set above [$chain_input getNet]
    set driver_input [[$driver getInst] findITerm A]
    $chain_input disconnect
    $driver_input disconnect
    $driver_input connect $above
    lappend undo [list $net_name $driver_input $input $chain_input $above $pins $offset]
  }

  # The early registers of a net share one more stage beside them.
  set early 0
  dict for {net iterms} $early_pins {
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set stage [odb::dbInst_create $block $buffer_master register_clock_delay_${round}_$early]
    $stage setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $stage setPlacementStatus PLACED
    set stage_net [odb::dbNet_create $block register_clock_${round}_$early]
    $stage_net setSigType CLOCK
    [$stage findITerm A] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $stage_net
    }
    [$stage findITerm Y] connect $stage_net
    incr early
  }
  utl::info FLW 200 [format "Ungated round %d: mean arrival %.1f ps; %d nets of early registers, %d late nets skip a buffer." \
    $round $mean $early [llength $undo]]
  if {!$early && ![llength $undo]} { break }
  estimate_parasitics -placement
  set restored 0
  foreach entry $undo {
    lassign $entry net_name driver_input old_input chain_input above pins before
    if {abs([ungated_offset $pins $mean]) > abs($before)} {
      $driver_input disconnect
      $driver_input connect $old_input
      $chain_input connect $above
      dict set frozen_nets $net_name 1
      incr restored
    }
  }
  if {$restored} { utl::info FLW 201 "Took back $restored of [llength $undo] skipped buffers." }
}
utl::info FLW 199 "[remove_unloaded_buffers] clock buffers without loads removed"

# Clock gate drive
# A gate whose output slew at SS exceeds TOP_GATE_SLEW_PS takes the next size up.
utl::info FLW 202 "[size_clock_gates $gates $::env(TOP_GATE_SLEW_PS)] clock gate resizes for output slew"

# Slow leaf nets
# Some of the tree's last stages drive registers spread along the spine (up to 23
# over 100 um), with 120 to 240 ps of slew at SS. The register loads of such a net
# are split along x into groups of at most TOP_LEAF_SINKS within TOP_LEAF_SPAN_UM.
# The group nearest the net's driver stays on it; each other group gets a copy of
# the driver at its centre, fed from the driver's own input net, so that no
# register gains a stage and the moves to the mean above still hold.
# An earlier form put a buffer in series at each group's centre and grouped every
# load, buffers too. Run ahead of the moves, it left the split registers up to
# 127 ps after the mean at SS, since a buffer at the far end of a long net adds
# its wire's slew to its own delay; run after them, as at first, nets split again
# below the ones above them stacked up to three such buffers (182 ps); either way
# some 65 port registers missed the port skew limit (runs/upp_top_grt_8.rst).
estimate_parasitics -placement
set leaf_nets {}
foreach pin $register_pins {
  if {[get_property $pin slew_max] > $::env(TOP_LEAF_SLEW_PS)} {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set leaf_nets [$net getName] $net
  }
}
set leaf_copies 0
dict for {name net} $leaf_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_buffer_inst [$driver getInst]]} { continue }
  set driver [$driver getInst]
  set input NULL
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} { set input [$iterm getNet] }
  }
  lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    if {[is_buffer_inst [$iterm getInst]] || [is_gate_inst [$iterm getInst]]} { continue }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y $iterm]
  }
  set groups {}
  set group {}
  foreach load [lsort -integer -index 0 $loads] {
    if {[llength $group] && ([llength $group] >= $::env(TOP_LEAF_SINKS) \
        || [lindex $load 0] - [lindex $group 0 0] > $::env(TOP_LEAF_SPAN_UM) * $dbu)} {
      lappend groups $group
      set group {}
    }
    lappend group $load
  }
  lappend groups $group
  foreach group $groups {
    # insert_buffer takes no single load (EST-0104): such a register stays.
    if {[llength $group] < 2} { continue }
    set x 0
    set y 0
    foreach load $group {
      incr x [lindex $load 0]
      incr y [lindex $load 1]
    }
    set count [llength $group]
    set pins [lmap load $group {
      set iterm [lindex $load 2]
      get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    insert_buffer -buffer_cell $::env(CTS_CLOCK_BUFFER) -load_pins $pins \
      -location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]] \
      -buffer_name clock_leaf_$leaf_copies -net_name clock_leaf_$leaf_copies
    [[lindex $group 0 2] getNet] setSigType CLOCK
    incr leaf_copies
  }
}
estimate_parasitics -placement
set mean [mean_arrival $register_pins]
utl::info FLW 198 [format "%d slow leaf nets split with %d buffers; spine mean arrival %.1f ps" \
  [dict size $leaf_nets] $leaf_copies $mean]

# A partition's insertion delay is the max_clock_tree_path of its clock pin in the
# slow Liberty view. Without one the partition is taken to have none.
set insertion 0.0
set file [open [lindex [lsearch -all -inline $::env(SLOW_LIB_FILES) *upp_part*] 0]]
set text [read $file]
close $file
if {[regexp {timing_type\s*:\s*max_clock_tree_path\s*;[^\}]*?values\s*\(\s*"([0-9.eE+-]+)} $text -> found]} {
  set insertion $found
} else {
  utl::warn FLW 193 "the partition's slow view gives no max_clock_tree_path; insertion delay taken as 0"
}

# Partition clock feeds
# A partition's registers must be clocked with the spine registers on its port
# paths. The built tree has no buffer early enough near the outer columns (the
# nearest arrivals there were 400 to 500 ps for about 200 wanted), so each pair
# of partitions gets its own feed from the clock port: BUFx12 repeaters every
# TOP_CLOCK_FEED_SPACING_UM along the channel from the tree's root up to the
# spine and along the spine to the pair's pins, then delay stages beside the pins
# until the hold slacks into and out of the pins are balanced. The first feeds
# stepped along x at the root's height, which lies inside the lower partitions:
# the legalizer put their repeaters alternately in the spine and in the channels,
# and stage nets ran up to 184 um, 143 um of it on M2 and M3.
set repeater_master [[ord::get_db] findMaster $::env(CTS_CLOCK_BUFFER)]
set spacing [expr {round($::env(TOP_CLOCK_FEED_SPACING_UM) * $dbu)}]
set root_net [[$block findBTerm clk] getNet]
lassign [[lindex [$root_net getITerms] 0] getAvgXY] found root_x root_y

proc feed_buffer {master name x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

set pairs {}
foreach iterm $::top_partition_clocks {
  regexp {(\d+)$} [[$iterm getInst] getName] -> index
  dict lappend pairs [expr {$index / 2}] $iterm
}

# Hold balance of a pair
# Moving a pair's clock pin later by d takes d from the hold slack of the paths
# into its inputs and gives d to the paths out of its outputs. The worst of each,
# over both corners, is what the feeds balance: half their difference is how much
# later the pins should be clocked.
proc feed_imbalance {names} {
  set inputs [get_pins -of_objects [get_cells $names] -filter "direction == input && name != clk"]
  set outputs [get_pins -of_objects [get_cells $names] -filter "direction == output"]
  set into 1e9
  foreach pin $inputs { set into [expr {min($into, [get_property $pin slack_min])}] }
  set out_of 1e9
  foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
    set out_of [expr {min($out_of, [get_property $pin slack_min])}]
  }
  return [list [expr {($into - $out_of) / 2.0}] $into $out_of]
}

# Repeaters along the spine, then across to the pins
set feed_nets {}
set feed_places {}
dict for {pair pins} $pairs {
  set pin_x 0
  set pin_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    incr pin_x $x
    incr pin_y $y
  }
  set pin_x [expr {$pin_x / [llength $pins]}]
  set pin_y [expr {$pin_y / [llength $pins]}]
  set net $root_net
  set stage 0
  # Repeaters at every spacing along the path: up the channel at the root's x to
  # the pins' height, then along the spine
  set rise [expr {abs($pin_y - $root_y)}]
  set run [expr {abs($pin_x - $root_x)}]
  for {set distance $spacing} {$distance < $rise + $run} {incr distance $spacing} {
    if {$distance <= $rise} {
      set x $root_x
      set y [expr {$root_y + ($pin_y > $root_y ? $distance : -$distance)}]
    } else {
      set x [expr {$root_x + ($pin_x > $root_x ? 1 : -1) * ($distance - $rise)}]
      set y $pin_y
    }
    set next [odb::dbNet_create $block clock_feed_${pair}_$stage]
    $next setSigType CLOCK
    feed_buffer $repeater_master clock_feed_${pair}_$stage $x $y $net $next
    set net $next
    incr stage
  }
  set next [odb::dbNet_create $block clock_feed_${pair}_$stage]
  $next setSigType CLOCK
  feed_buffer $repeater_master clock_feed_${pair}_$stage $pin_x $pin_y $net $next
  foreach iterm $pins { $iterm connect $next }
  dict set feed_nets $pair $next
  dict set feed_places $pair [list $pin_x $pin_y [expr {$stage + 1}]]
}
estimate_parasitics -placement

# Spine delay at the root
# The outer feeds reach their pins later than the balance wants, so the spine tree
# gets delay stages at its root until no pair is clocked too late. Port budgets
# count from the registers' mean arrival, so the later spine costs no port timing.
set step $::env(TOP_CLOCK_FEED_TOLERANCE_PS)
proc worst_early {pairs} {
  set worst 1e9
  dict for {pair pins} $pairs {
    set shift [lindex [feed_imbalance [lmap iterm $pins { [$iterm getInst] getName }]] 0]
    set worst [expr {min($worst, $shift)}]
  }
  return $worst
}
set spine_loads [lmap iterm [$root_net getITerms] {
  expr {[$iterm isInputSignal] && ![string match clock_feed_* [[$iterm getInst] getName]] ? \
    [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] : [continue]}
}]
set root_delays 0
set shift [worst_early $pairs]
while {$shift < -$step && $root_delays < 40} {
  insert_buffer -buffer_cell $::env(CTS_CLOCK_BUFFER) -load_pins $spine_loads \
    -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]] \
    -buffer_name clock_spine_delay_$root_delays -net_name clock_spine_delay_$root_delays
  incr root_delays
  estimate_parasitics -placement
  set shift [worst_early $pairs]
}
set total 0.0
foreach pin $register_pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
set mean [expr {$total / [llength $register_pins]}]
utl::info FLW 195 [format "%d delay stages at the spine's root; spine mean arrival %.1f ps at SS" \
  $root_delays $mean]

# Delay stages beside the pins
dict for {pair pins} $pairs {
  lassign [dict get $feed_places $pair] pin_x pin_y repeaters
  set next [dict get $feed_nets $pair]
  set names [lmap iterm $pins { [$iterm getInst] getName }]
  lassign [feed_imbalance $names] shift into out_of
  set delays 0
  while {$shift > $step && $delays < 40} {
    set last $next
    set next [odb::dbNet_create $block clock_feed_${pair}_delay_$delays]
    $next setSigType CLOCK
    foreach iterm $pins { $iterm connect $next }
    feed_buffer $repeater_master clock_feed_${pair}_delay_$delays $pin_x $pin_y $last $next
    incr delays
    estimate_parasitics -placement
    lassign [feed_imbalance $names] shift into out_of
  }
  utl::info FLW 192 [format "partitions %s: %d repeaters and %d delay stages; hold slack into the pins %.1f ps, out of them %.1f ps" \
    $names $repeaters $delays $into $out_of]
}
estimate_parasitics -placement
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == upp_part"] -filter "name == clk"] {
  utl::info FLW 194 [format "%s arrival %.1f ps at SS, its registers at %.1f ps" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [expr {[get_property $pin arrival_max_rise] + $insertion}]]
}

# Scan chains were stitched by location before the tree existed, across its leaves
# and gated branches. With that order, 5,288 endpoints missed hold before repair,
# nearly all of them scan-in pins, and the repair added 10,155 buffers to the spine.
# Each chain now runs from its latest clock group to its earliest.
source $::env(TOP_ROOT)/flow/common/scan.tcl
set chains {}
for {set k 0} {$k < $::env(TOP_SCAN_CHAINS)} {incr k} { lappend chains [expr {$::env(TOP_SCAN_FIRST) + $k}] }
scan_restitch_by_clock $chains
estimate_parasitics -placement
report_worst_slack -min
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
