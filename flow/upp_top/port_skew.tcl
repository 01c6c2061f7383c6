# Port skew and clock gate enables on the routed top, by sizing cells of the clock
# tree (sourced by flow/upp_top/eco_touchup.tcl; needs slack_report.tcl and
# clock_gates.tcl)
#
# Sign-off holds each port register's clock arrival within 50 ps of the mean of all
# registers at each corner. On the touch-up's first round, the late port registers
# (up to 63.7 ps at SS) hung on leaf buffers at the far ends of the register tree's
# level-4 nets, where the slew at 18 of those 27 leaves' inputs read 90 to 118 ps at
# SS, and the
# early ones (down to -51.7 ps) on the two gated trees of one skid stage's output
# registers (runs/upp_top_touchup_2.rst).

# The cell that drives a pin's net, or "" when a port or nothing drives it
proc port_skew_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "" }
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} { return "" }
  return [get_cells -of_objects $driver]
}

# Whether an OpenSTA cell is a buffer (the trees use BUFx cells only)
proc port_skew_is_buffer {cell} {
  return [string match BUF* [get_property $cell ref_name]]
}

# The clock buffers below a buffer that drive a register (the leaves), by name
proc port_skew_leaves_below {cell} {
  set leaves {}
  set queue [list $cell]
  while {[llength $queue]} {
    set queue [lassign $queue buffer]
    set output [lindex [get_pins -of_objects $buffer -filter "direction == output"] 0]
    set leaf 0
    foreach sink [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set sink_cell [get_cells -of_objects $sink]
      if {[port_skew_is_buffer $sink_cell]} {
        lappend queue $sink_cell
      } else {
        set leaf 1
      }
    }
    if {$leaf} { lappend leaves [get_full_name $buffer] }
  }
  return $leaves
}

# Offsets in ps of each port register's clock arrival at SS from the mean of all
# registers, as a dict of the register's clock pin to the offset
proc port_skew_offsets {} {
  lassign [port_registers {scan_en}] ports pins means
  set mean [dict get $means slow]
  set offsets {}
  dict for {cell pin} $ports {
    dict set offsets $pin [expr {([dict get $pins $pin slow] - $mean) * 1e12}]
  }
  return $offsets
}

# Late port registers (more than late_ps after the mean at SS): the leaf buffer
# that clocks each goes to leaf_master, a smaller buffer that loads the level-4 net
# less and is no slower at a few registers, unless its registers' clock slew would
# then pass slew_ps at SS; the buffer above the leaf goes to driver_master where
# the slew at the leaf's input passes driver_slew_ps at SS.
# Early port registers (more than early_ps before the mean at SS): the leaf buffer
# that clocks each, and up to early_levels buffers above it whose leaves are all
# early, swap to the same buffer in the regular threshold voltage, in place with
# their wires.
# Returns the names of the cells changed.
proc balance_port_skew {late_ps early_ps leaf_master driver_master driver_slew_ps slew_ps early_levels} {
  set late {}
  set early {}
  dict for {pin offset} [port_skew_offsets] {
    set leaf [port_skew_driver $pin]
    if {$leaf eq "" || ![port_skew_is_buffer $leaf]} { continue }
    if {$offset > $late_ps} { dict set late [get_full_name $leaf] 1 }
    if {$offset < -$early_ps} { dict set early [get_full_name $leaf] 1 }
  }
  set changed {}
  set drivers {}
  foreach name [dict keys $late] {
    set leaf [get_cells $name]
    set input [lindex [get_pins -of_objects $leaf -filter "direction == input"] 0]
    set above [port_skew_driver $input]
    if {$above ne "" && [port_skew_is_buffer $above]
        && [get_property $input slew_max] > $driver_slew_ps} {
      dict set drivers [get_full_name $above] 1
    }
    set master [get_property $leaf ref_name]
    if {$master eq $leaf_master} { continue }
    replace_cell $leaf $leaf_master
    set worst 0.0
    set output [lindex [get_pins -of_objects $leaf -filter "direction == output"] 0]
    foreach sink [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $sink slew_max])}]
    }
    if {$worst > $slew_ps} {
      replace_cell $leaf $master
      utl::info FLW 9681 [format "%s stays %s: its registers' clock slew would read %.1f ps." $name $master $worst]
      continue
    }
    lappend changed $name
  }
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    if {[get_property $cell ref_name] in [list $driver_master BUFx24_ASAP7_75t_L]} { continue }
    replace_cell $cell $driver_master
    lappend changed $name
  }
  utl::info FLW 9682 "[llength $changed] clock buffers resized for [dict size $late] leaves of late port registers."
  # Early leaves and the buffers above them whose leaves are all early
  set regular {}
  foreach name [dict keys $early] {
    dict set regular $name 1
    set cell [get_cells $name]
    for {set level 0} {$level < $early_levels} {incr level} {
      set above [port_skew_driver [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]]
      if {$above eq "" || ![port_skew_is_buffer $above]} { break }
      set all_early 1
      foreach below [port_skew_leaves_below $above] {
        if {![dict exists $early $below]} { set all_early 0 }
      }
      if {!$all_early} { break }
      dict set regular [get_full_name $above] 1
      set cell $above
    }
  }
  set swapped 0
  foreach name [dict keys $regular] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![string match *_L $master]} { continue }
    replace_cell $cell [regsub {_L$} $master _R]
    lappend changed $name
    incr swapped
  }
  utl::info FLW 9683 "$swapped clock buffers above [dict size $early] leaves of early port registers swapped to the regular threshold voltage."
  return $changed
}

# Clock gates whose enable misses setup at SS swap to the low threshold voltage, in
# place with their wires: the repairs leave clock cells alone, and the regular gate
# took 71.7 ps of setup at SS on the first round's worst path (eg_ready[1] into a
# merge's main clock gate). Returns the names of the gates swapped.
proc speed_failing_gates {} {
  set gates {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 \
                      -endpoint_path_count 1 -corner slow] {
    set pin [get_full_name [$path_end pin]]
    dict set gates [string range $pin 0 [expr {[string last / $pin] - 1}]] 1
  }
  set swapped {}
  foreach name [dict keys $gates] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![is_gate_inst $inst]} { continue }
    set master [[$inst getMaster] getName]
    if {![string match *_R $master]} { continue }
    replace_cell [get_cells $name] [regsub {_R$} $master _L]
    lappend swapped $name
  }
  utl::info FLW 9684 "[llength $swapped] clock gates on failing enables swapped to the low threshold voltage: $swapped"
  return $swapped
}

# Clock gates whose port registers come late, fed again on their clock pin.
# After the ECO on the packer change's partition, the 142 output registers of
# u_bf_skid3 stood 89.5 to 94.0 ps after the registers' mean at SS, all behind one
# clock gate at the far end of a 356 um leaf net, whose clock pin read 255 ps of
# slew and 79.4 ps of wire delay; the register tree's buffers 48 um from the gate
# arrive 175 ps earlier (runs/upp_top_touchup_4.rst). The ECO's re-feed of late
# leaves walks up through buffers only, so it stopped at the gate.

# The port registers' offsets at SS from the mean, in ps, by the clock gate above
# them through buffers alone: a dict of the gate's name to a list of offsets
proc port_skew_gate_offsets {} {
  set gates {}
  dict for {pin offset} [port_skew_offsets] {
    set cell [port_skew_driver $pin]
    while {$cell ne "" && [port_skew_is_buffer $cell]} {
      set cell [port_skew_driver [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]]
    }
    if {$cell eq ""} { continue }
    set inst [sta::sta_to_db_inst $cell]
    if {![is_gate_inst $inst]} { continue }
    dict lappend gates [$inst getName] $offset
  }
  return $gates
}

proc port_skew_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# A gate whose port registers are later than the mean by more than late_ps on
# average is fed on its clock pin for that average less aim_ps earlier, from the
# nearest point of the clock path above it (eco_refeed_buffer in
# flow/upp_top/eco_clock.tcl). Returns the added buffers' names, a dict of each
# fed gate to its line's buffers from the feed point on, and the buffers that then
# drive nothing, as odb instances not yet destroyed.
proc refeed_late_gates {late_ps aim_ps master_name span_um stage_ps wire_ps max_stages} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set added {}
  set lines {}
  set unloaded {}
  set count 0
  dict for {name offsets} [port_skew_gate_offsets] {
    set mean_offset [port_skew_mean $offsets]
    if {$mean_offset <= $late_ps} { continue }
    set gate [$block findInst $name]
    set old_net [[gate_clock_iterm $gate] getNet]
    set target [expr {[eco_arrival [get_pins $name/CLK]] - ($mean_offset - $aim_ps)}]
    lassign [eco_refeed_buffer $gate $target $master $span_um $stage_ps $wire_ps $max_stages \
      port_skew_gate_$count] served cells
    incr count
    if {!$served} {
      utl::warn FLW 9686 [format "No clock point early enough for clock gate %s (%d port registers %.1f ps late)." \
        $name [llength $offsets] $mean_offset]
      continue
    }
    utl::info FLW 9687 [format "Clock gate %s fed again for %d port registers %.1f ps late through %d buffers." \
      $name [llength $offsets] $mean_offset [llength $cells]]
    lappend added {*}$cells
    dict set lines $name $cells
    lappend unloaded {*}[port_skew_unloaded_above $old_net]
  }
  return [list $added $lines $unloaded]
}

# The line model counts neither the wire's slew at the fed pin nor the fed cell's
# own delay, both of which a feed changes: the line chosen for u_bf_skid3's gate,
# 8 buffers from the register tree for 88.1 ps earlier, put its registers 45.9 ps
# before the mean at SS on placement estimates, and the lines of five late leaves
# left their registers up to 75.4 ps late (runs/upp_top_touchup_4.rst).

# The port registers' offsets at SS from the mean, in ps, by the first of the named
# cells above them through buffers: a dict of the cell's name to a list of offsets
proc port_skew_fed_offsets {names} {
  set fed {}
  foreach name $names { dict set fed $name 1 }
  set found {}
  dict for {pin offset} [port_skew_offsets] {
    set cell [port_skew_driver $pin]
    while {$cell ne ""} {
      set name [get_full_name $cell]
      if {[dict exists $fed $name]} {
        dict lappend found $name $offset
        break
      }
      if {![port_skew_is_buffer $cell]} { break }
      set cell [port_skew_driver [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]]
    }
  }
  return $found
}

# The clock input of a buffer or a clock gate
proc port_skew_clock_iterm {inst} {
  if {[is_gate_inst $inst]} { return [gate_clock_iterm $inst] }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

# On the timing of the fed lines, a fed cell (a gate or a leaf) whose port
# registers stand further than tolerance_ps from the mean plus aim_ps gets buffers
# of master_name added at its clock input where they are early, or loses buffers
# of its line (those named in added) at its own end where they are late, each
# counted at stage_ps, as many as bring the mean nearest. Returns the names of the
# buffers added and of those taken out (destroyed).
proc tune_feeds {fed added aim_ps tolerance_ps master_name stage_ps} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set line_cells {}
  foreach name $added { dict set line_cells $name 1 }
  set offsets [port_skew_fed_offsets $fed]
  set tuned {}
  set removed {}
  foreach name $fed {
    if {![dict exists $offsets $name]} { continue }
    set offset [expr {[port_skew_mean [dict get $offsets $name]] - $aim_ps}]
    set stages [expr {int(floor(abs($offset) / $stage_ps + 0.5))}]
    utl::info FLW 9685 [format "%s: its %d port registers %.1f ps from the mean on average after its feed." \
      $name [llength [dict get $offsets $name]] [expr {$offset + $aim_ps}]]
    if {abs($offset) <= $tolerance_ps || !$stages} { continue }
    set inst [$block findInst $name]
    set clock [port_skew_clock_iterm $inst]
    if {$offset < 0} {
      # Early: buffers at the clock input
      lassign [$clock getAvgXY] found x y
      for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer_name ${name}_feed_delay
        while {[$block findInst $buffer_name] ne "NULL"} { append buffer_name _ }
        set cell [odb::dbInst_create $block $master $buffer_name]
        set output [odb::dbNet_create $block ${buffer_name}_net]
        $output setSigType CLOCK
        set feed [$clock getNet]
        foreach iterm [$cell getITerms] {
          if {[$iterm isInputSignal]} { $iterm connect $feed }
          if {[$iterm isOutputSignal]} { $iterm connect $output }
        }
        $clock disconnect
        $clock connect $output
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend tuned $buffer_name
      }
      utl::info FLW 9689 [format "%s: %d buffers added at its clock input." $name $stages]
      continue
    }
    # Late: buffers of its line out, from its own end
    set trimmed 0
    while {$trimmed < $stages} {
      set above [lindex [lmap iterm [[$clock getNet] getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
      if {$above eq "" || ![dict exists $line_cells [$above getName]] || [is_gate_inst $above]} { break }
      set in_net [[port_skew_clock_iterm $above] getNet]
      set out_net [gate_output_net $above]
      set loads [lmap iterm [$out_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      lappend removed [$above getName]
      odb::dbInst_destroy $above
      odb::dbNet_destroy $out_net
      foreach iterm $loads { $iterm connect $in_net }
      incr trimmed
    }
    utl::info FLW 9689 [format "%s: %d buffers of its feed taken out." $name $trimmed]
  }
  return [list $tuned $removed]
}

# The buffers that would drive nothing once those below them are gone, from an odb
# net upwards
proc port_skew_unloaded_above {net} {
  set unloaded {}
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      if {[$iterm isInputSignal] && [$iterm getInst] ni $unloaded} { incr loads }
    }
    if {$loads || $driver eq "NULL" || ![is_buffer_inst $driver]} { break }
    lappend unloaded $driver
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return $unloaded
}

# Every pin on the clock nets that the clock port reaches through buffers alone,
# as eco_clock_taps gives them ({x y arrival_ps net}). At the top's east end the
# register tree's trunk brings the clock to u_eg_merge3's registers about 70 ps
# after the mean at SS, and no point above their leaves is early enough for a
# line of buffers, while the ungated net that feeds u_eg_merge3's data clock gate
# ends beside them, its gate's tree arriving 688 ps at SS against their leaves'
# 913 to 927 ps (runs/upp_top_touchup_4.rst).
proc port_skew_ungated_taps {clock_port} {
  set block [ord::get_db_block]
  set taps {}
  set queue [list [[$block findBTerm $clock_port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set sta_net [sta::find_net [$net getName]]
    foreach pin [get_pins -quiet -of_objects $sta_net] {
      lappend taps [list {*}[eco_pin_xy $pin] [eco_arrival $pin] $sta_net]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_buffer_inst [$iterm getInst]]} { continue }
      set output [gate_output_net [$iterm getInst]]
      if {$output ne "NULL"} { lappend queue $output }
    }
  }
  return $taps
}

# The leaves (buffers) that clock a port register standing more than early_ps
# before the mean at SS, by name. After the feeds above, the earliest port
# registers of the ECO's database, on ungated leaves (44.8 ps before the mean on
# its extraction), read 54.7 ps early (runs/upp_top_touchup_4.rst).
proc port_skew_early_leaves {early_ps} {
  set leaves {}
  dict for {pin offset} [port_skew_offsets] {
    if {$offset >= -$early_ps} { continue }
    set leaf [port_skew_driver $pin]
    if {$leaf eq "" || ![port_skew_is_buffer $leaf]} { continue }
    dict set leaves [get_full_name $leaf] 1
  }
  return [dict keys $leaves]
}
