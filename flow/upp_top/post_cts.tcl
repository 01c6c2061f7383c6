# After the clock tree: the partitions onto the tree, constraints against it, then repair
set ::clock_tree_built 1
source $::env(TOP_TIMING_SDC)
set_propagated_clock [all_clocks]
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

# Registers below a clock net, through the tree's buffers
proc clock_sinks {net} {
  set sinks {}
  foreach load [$net getITerms] {
    if {[$load getIoType] ne "INPUT"} { continue }
    set master [[$load getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set next [[[$load getInst] findITerm Y] getNet]
      if {$next ne "NULL"} { lappend sinks {*}[clock_sinks $next] }
    } elseif {[[$load getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
      lappend sinks [get_pins [[$load getInst] getName]/CLK]
    }
  }
  return $sinks
}
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {[llength $pins] ? $total / [llength $pins] : 0.0}]
}

# Late gated branches
# The tree builder's delay stages ahead of a clock gate can put the gate's registers
# well after the mean (one skid bank came 72 ps late, and its port registers failed
# the port skew limit). Such a gate moves up the tree, one buffer at a time, while its
# registers stay more than TOP_GATE_TRIM_PS after the mean and the move does not put
# them further before it.
set trim $::env(TOP_GATE_TRIM_PS)
set left {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set clock [$inst findITerm CLK]
  set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
  if {![llength $sinks]} { continue }
  set offset [expr {[mean_arrival $sinks] - $mean}]
  set hops 0
  while {$offset > $trim && $hops < 6} {
    set driver [[$clock getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { break }
    set here [$clock getNet]
    set up [[[$driver getInst] findITerm A] getNet]
    $clock connect $up
    estimate_parasitics -placement
    set moved [expr {[mean_arrival $sinks] - $mean}]
    if {$moved < -$offset} {
      $clock connect $here
      estimate_parasitics -placement
      break
    }
    lappend left [$here getName]
    set offset $moved
    incr hops
  }
  if {$hops} {
    utl::info FLW 197 [format "%s moves up %d buffers; its %d registers now %.1f ps from the mean" \
      [$inst getName] $hops [llength $sinks] $offset]
  }
}

# Delay stages that a moved gate leaves without loads go
set unloaded 0
foreach name $left {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} { break }
    set up [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr unloaded
    set net $up
  }
}
estimate_parasitics -placement
utl::info FLW 199 "$unloaded clock buffers without loads removed"

# Slow leaf nets
# Some of the tree's last stages drive registers spread along the spine (up to 23
# over 100 um), with 120 to 240 ps of slew at SS. The loads of such a net are split
# along x into groups of at most TOP_LEAF_SINKS within TOP_LEAF_SPAN_UM, and each
# group gets its own buffer at its centre, so every register on the net sees one
# more stage.
set leaf_nets {}
foreach pin $register_pins {
  if {[get_property $pin slew_max] > $::env(TOP_LEAF_SLEW_PS)} {
    set net [get_nets -of_objects $pin]
    dict set leaf_nets [get_full_name $net] $net
  }
}
set leaf_buffers 0
dict for {name net} $leaf_nets {
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend loads [list $x $y $pin]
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
    set x 0
    set y 0
    foreach load $group {
      incr x [lindex $load 0]
      incr y [lindex $load 1]
    }
    set count [llength $group]
    insert_buffer -buffer_cell $::env(CTS_CLOCK_BUFFER) -load_pins [lmap load $group { lindex $load 2 }] \
      -location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]] \
      -buffer_name clock_leaf_$leaf_buffers -net_name clock_leaf_$leaf_buffers
    [[sta::sta_to_db_pin [lindex $group 0 2]] getNet] setSigType CLOCK
    incr leaf_buffers
  }
}
estimate_parasitics -placement
set mean [mean_arrival $register_pins]
utl::info FLW 198 [format "%d slow leaf nets split with %d buffers; spine mean arrival %.1f ps" \
  [dict size $leaf_nets] $leaf_buffers $mean]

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
