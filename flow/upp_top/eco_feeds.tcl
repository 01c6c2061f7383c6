# upp_top partition clock feeds balanced in the ECO, on the routed database's
# extraction (sourced by flow/upp_top/eco.tcl)
#
# The tree step balanced each pair's feed on placement estimates
# (flow/upp_top/post_cts.tcl). On the routed wires three of the four pairs came
# out late: on the fourth attempt's final database u_part0 and u_part1 missed
# hold at FF by 21.0 ps on their inputs while the paths out of them held 108 ps,
# and their scan outputs missed setup at SS by up to 63.3 ps while their inputs
# had 138 ps (runs/upp_top_eco_4.rst). The outer pairs' feeds are repeaters
# alone, and a repeater taken out of one made it later, not earlier, so a pair is
# moved earlier by delaying everything else: stages behind the spine's first
# buffer, and as many at every pair as it is not to move.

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

# Partition instances by pair: {0 {u_part0 u_part1} 1 ...}
proc feed_pairs {} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "upp_part"} { continue }
    regexp {(\d+)$} [$inst getName] -> index
    dict lappend pairs [expr {$index / 2}] [$inst getName]
  }
  return [lsort -integer -stride 2 -index 0 $pairs]
}

# Stages each pair moves earlier: the count that gives the best of its four worst
# slacks, hold at FF and setup at SS into and out of its pins, with a stage's delay
# measured on the stacked delay stages of the feeds (eco.mk). The slacks must be
# read before any netlist change: a stage added in the session leaves the nets
# that it splits partly annotated, and on a probe the first spine stage read 3 ps
# earlier, not 23 ps later.
proc feed_plan {stage_ss stage_ff max_stages} {
  set moves {}
  dict for {pair names} [feed_pairs] {
    lassign [feed_slacks $names] hold_in hold_out setup_in setup_out
    set best_k 0
    set best -1e9
    for {set k 0} {$k <= $max_stages} {incr k} {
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
  return $moves
}

# A stage stacked at (x, y): the pins move from their net to the stage's output,
# and the stage's input takes their net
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

# The stages: as many as the largest move behind the spine's first buffer, whose
# loads move to the last stage, so that the root net from the clock port to the
# feeds keeps its pins and its wires; and at each pair, by the buffer that drives
# its clock pins, the largest move less its own. Returns the added cells.
proc feed_insert {moves master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set root_net [[$block findBTerm clk] getNet]
  set entry {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && ![string match clock_feed_* [[$iterm getInst] getName]]} { lappend entry $iterm }
  }
  if {[llength $entry] != 1 || ![is_buffer_inst [[lindex $entry 0] getInst]]} {
    error "The clock root drives [llength $entry] pins besides the partition feeds, not the spine's one buffer."
  }
  set spine_buffer [[lindex $entry 0] getInst]
  set spine_pins [lmap iterm [[gate_output_net $spine_buffer] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  lassign [$spine_buffer getLocation] x y
  set spine_stages [tcl::mathfunc::max {*}[dict values $moves]]
  set added {}
  for {set stage 0} {$stage < $spine_stages} {incr stage} {
    lappend added [feed_stage $master eco_spine_delay_$stage $x $y $spine_pins]
    set spine_pins [list [[$block findInst eco_spine_delay_$stage] findITerm A]]
  }
  dict for {pair names} [feed_pairs] {
    set pins [lmap name $names { [$block findInst $name] findITerm clk }]
    set driver [[[lindex $pins 0] getNet] getFirstOutput]
    lassign [[$driver getInst] getLocation] x y
    for {set stage [dict get $moves $pair]} {$stage < $spine_stages} {incr stage} {
      lappend added [feed_stage $master eco_feed_${pair}_delay_$stage $x $y $pins]
    }
  }
  utl::info FLW 9693 "$spine_stages stages behind the spine's first buffer ([$spine_buffer getName]), [llength $added] in all."
  return $added
}
