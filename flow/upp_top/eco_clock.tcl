# Clock re-feeds on the routed top (uses clock_gates.tcl)
#
# The tree builder strings the ungated registers of the spine on serial chains of
# 45 um hops and reaches some of them back along level-4 nets of 120 to 285 um. On
# v6 the port registers at the end of such a net stood 50 to 101 ps after the
# registers' mean at SS, and the pins on it read up to 152 ps of slew (limit 60 at
# TT), while the chain that the builder ran past them carried the clock 200 ps
# earlier. A group of such registers is fed again from the nearest point of the
# clock path above it (the same clock through buffers alone) that arrives early
# enough, through a line of buffers that makes up the difference, and a buffer at
# the group's centre drives its clock pins.

# Port registers (flow/common/slack_report.tcl), with the mean clock arrival of all
# registers at SS and FF in ps
proc eco_port_registers {held_inputs} {
  lassign [port_registers $held_inputs] found pins means
  return [list $found [expr {[dict get $means slow] * 1e12}] [expr {[dict get $means fast] * 1e12}] $pins]
}

# Arrival at SS between the early and the late derate, as port skew reads it
proc eco_arrival {pin} {
  return [expr {[get_property $pin arrival_max_rise] / $::env(TOP_ECO_CLOCK_LATE_DERATE)}]
}

proc eco_pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# Every pin on the clock nets above a net, up to the first driver that is no buffer:
# {x y arrival_ps net}
proc eco_clock_taps {net} {
  set taps {}
  while {1} {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} { break }
    foreach pin [get_pins -of_objects $net] {
      lappend taps [list {*}[eco_pin_xy $pin] [eco_arrival $pin] $net]
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {![is_buffer_inst $inst]} { break }
    set input [lindex [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] 0]
    set net [get_nets -of_objects $input]
  }
  return $taps
}

# Feeds a buffer's input, or a clock gate's clock pin, from the nearest clock point
# above its input net that arrives at least the line's delay ahead of target_ps.
# The line's buffers stand evenly on the way from that point to the cell, at most
# span_um apart and at most max_stages of them, and each is counted at stage_ps plus
# wire_ps a micron. Returns whether a point served, and the added cells.
# Where taps is given ({x y arrival_ps net} as eco_clock_taps), those points serve
# in place of the clock path above the cell, but for the cell's own output net.
proc eco_refeed_buffer {buffer target_ps master span_um stage_ps wire_ps max_stages prefix {taps ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set input_iterm NULL
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { set input_iterm $iterm }
  }
  # A clock gate is fed on its clock pin.
  if {[is_gate_inst $buffer]} { set input_iterm [gate_clock_iterm $buffer] }
  set input_net [sta::find_net [[$input_iterm getNet] getName]]
  lassign [$input_iterm getAvgXY] found bx by
  set best ""
  set output_net ""
  if {$taps eq ""} {
    set taps [eco_clock_taps $input_net]
  } else {
    set output_net [sta::find_net [[gate_output_net $buffer] getName]]
  }
  foreach tap $taps {
    lassign $tap x y arrival net
    if {$net eq $input_net || $net eq $output_net} { continue }
    set distance [expr {(abs($x - $bx) + abs($y - $by)) / double($dbu)}]
    set stages [expr {max(int(ceil($distance / $span_um)) - 1, 0)}]
    set spare [expr {$target_ps - $arrival - $wire_ps * $distance}]
    set wanted [expr {int(floor($spare / $stage_ps + 0.5))}]
    if {$wanted < $stages || $wanted > $max_stages} { continue }
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y $net $wanted $arrival]
    }
  }
  if {$best eq ""} { return {0 {}} }
  lassign $best distance x y net stages arrival
  set feed [sta::sta_to_db_net $net]
  set added {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / ($stages + 1)}]
    set name ${prefix}_$stage
    set cell [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $feed }
      if {[$iterm isOutputSignal]} { $iterm connect $output }
    }
    $cell setLocation [expr {round($x + $fraction * ($bx - $x))}] [expr {round($y + $fraction * ($by - $y))}]
    $cell setPlacementStatus PLACED
    lappend added $name
    set feed $output
  }
  $input_iterm disconnect
  $input_iterm connect $feed
  utl::info FLW 9650 [format "%s fed from %s (%.0f ps, %.1f um away) through %d buffers, for %.0f ps." \
    [$buffer getName] [get_full_name $net] $arrival $distance $stages $target_ps]
  return [list 1 $added]
}

# The clock gate above a cell, through buffers alone, or "" where none is (the
# clock port or another driver)
proc eco_gate_above {inst} {
  while {1} {
    set input NULL
    if {[is_gate_inst $inst]} { set input [gate_clock_iterm $inst] }
    if {$input eq "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set driver NULL
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    if {[is_gate_inst $driver]} { return [$driver getName] }
    if {![is_buffer_inst $driver]} { return "" }
    set inst $driver
  }
}

# A copy of a clock gate in front of an input pin: its clock pin takes the pin's
# net, its enable and test enable the gate's own nets, and its output drives the
# pin. Returns the copy's name.
proc eco_gate_copy {iterm gate_name name} {
  set block [ord::get_db_block]
  set gate [$block findInst $gate_name]
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach gate_iterm [$gate getITerms] {
    set pin [[$gate_iterm getMTerm] getName]
    set copy_iterm [$copy findITerm $pin]
    if {[$gate_iterm isOutputSignal]} {
      $copy_iterm connect $output
    } elseif {$pin eq [[[gate_clock_iterm $gate] getMTerm] getName]} {
      $copy_iterm connect [$iterm getNet]
    } elseif {[$gate_iterm isInputSignal] && [$gate_iterm getNet] ne "NULL"} {
      $copy_iterm connect [$gate_iterm getNet]
    }
  }
  $iterm disconnect
  $iterm connect $output
  lassign [$iterm getAvgXY] found x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  return $name
}

# Late port registers' leaves fed again. A port register more than late_ps after
# the mean at SS (mean in ps; ports and arrivals from eco_port_registers) has its
# leaf buffer fed again for the mean plus aim_ps, where that leaf drives registers
# alone; each line's buffers are named prefix_N_M, and taps, where given, serve as
# in eco_refeed_buffer. Returns the leaves fed and the added cells.
# A leaf below a clock gate that the new feed passes by gets a copy of that gate
# at the head of its line (prefix_N_gate), so that its registers keep their
# enable, and its line, fed from given taps, is aimed a stage earlier for the
# copy's delay. Fed from the
# ungated tree without it, the 88 registers under nine leaves of u_cp_steer's gate
# lost their enable (runs/upp_top_touchup_5.rst).
proc eco_refeed_late_leaves {ports mean arrivals late_ps aim_ps master span_um stage_ps wire_ps max_stages prefix {taps ""}} {
  set block [ord::get_db_block]
  set refed {}
  set added {}
  set leaves {}
  dict for {cell pin} $ports {
    set offset [expr {[dict get $arrivals $pin slow] * 1e12 - $mean}]
    if {$offset <= $late_ps} { continue }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![is_buffer_inst $driver]} { continue }
    dict lappend leaves [$driver getName] $offset
  }
  set count 0
  dict for {name offsets} $leaves {
    set buffer [$block findInst $name]
    set leaf_net [gate_output_net $buffer]
    set only_registers 1
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isInputSignal] && ([is_buffer_inst [$iterm getInst]] || [is_gate_inst [$iterm getInst]])} {
        set only_registers 0
      }
    }
    if {!$only_registers} {
      utl::warn FLW 9652 "$name drives more than registers; its late port registers stay."
      continue
    }
    set gate [eco_gate_above $buffer]
    # Taps from elsewhere than the clock path above pass by the gate.
    set gate_ps [expr {$gate eq "" || $taps eq "" ? 0 : $stage_ps}]
    lassign [eco_refeed_buffer $buffer [expr {$mean + $aim_ps - $stage_ps - $gate_ps}] $master $span_um \
      $stage_ps $wire_ps $max_stages ${prefix}_$count $taps] served cells
    if {!$served} { utl::warn FLW 9653 "No clock point early enough for $name." }
    if {$served} { lappend refed $name }
    lappend added {*}$cells
    if {$served && $gate ne "" && [eco_gate_above $buffer] ne $gate} {
      # The line's head: the first of its buffers, or the leaf where it has none
      set head [expr {[llength $cells] ? [$block findInst [lindex $cells 0]] : $buffer}]
      set input [lindex [lmap iterm [$head getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
      lappend added [eco_gate_copy $input $gate ${prefix}_${count}_gate]
      utl::info FLW 9702 "$name keeps its clock gate $gate through a copy at the head of its feed."
    }
    incr count
  }
  return [list $refed $added]
}

# Late port registers and slow clock pins fed again. A port register more than
# late_ps after the mean at SS has its leaf buffer fed again for the mean plus
# aim_ps. Register clock pins over slew_ps at SS get a buffer at the centre of each
# group of them within gap_um, fed again for their present arrival, or no later
# than the mean plus aim_ps where the group holds a port register. Returns the
# added cells.
proc eco_refeed_clocks {held_inputs late_ps slew_ps aim_ps gap_um span_um stage_ps wire_ps max_stages master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set added {}
  set refed {}
  lassign [eco_port_registers $held_inputs] ports mean fast_mean arrivals
  utl::info FLW 9651 [format "Port registers: %d; registers' mean clock arrival %.1f ps at SS and %.1f ps at FF." \
    [dict size $ports] $mean $fast_mean]
  set port_cells {}
  dict for {cell pin} $ports { dict set port_cells [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1 }

  # Late leaves
  lassign [eco_refeed_late_leaves $ports $mean $arrivals $late_ps $aim_ps $master $span_um $stage_ps \
    $wire_ps $max_stages eco_clock_late] refed added

  # Slow clock pins
  set slow {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "upp_part"} { continue }
    if {[get_property $pin slew_max] <= $slew_ps} { continue }
    dict lappend slow [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set count 0
  dict for {net_name pins} $slow {
    set net [sta::sta_to_db_net [sta::find_net $net_name]]
    set loads [lmap pin $pins { list {*}[eco_pin_xy $pin] $pin }]
    set box [$net getTermBBox]
    set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
    set groups {}
    set group {}
    foreach load [lsort -integer -index $axis $loads] {
      if {[llength $group] && [lindex $load $axis] - [lindex $group end $axis] > $gap_um * $dbu} {
        lappend groups $group
        set group {}
      }
      lappend group $load
    }
    lappend groups $group
    foreach group $groups {
      set x 0
      set y 0
      set arrival 0.0
      set holds_port 0
      foreach load $group {
        incr x [lindex $load 0]
        incr y [lindex $load 1]
        set arrival [expr {$arrival + [eco_arrival [lindex $load 2]]}]
        if {[dict exists $port_cells [sta::sta_to_db_inst [get_cells -of_objects [lindex $load 2]]]]} { set holds_port 1 }
      }
      set size [llength $group]
      set arrival [expr {$arrival / $size}]
      if {$holds_port} { set arrival [expr {min($arrival, $mean + $aim_ps)}] }
      set name eco_clock_leaf_$count
      set leaf [odb::dbInst_create $block $master $name]
      set leaf_net [odb::dbNet_create $block $name]
      $leaf_net setSigType CLOCK
      foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $net }
        if {[$iterm isOutputSignal]} { $iterm connect $leaf_net }
      }
      foreach load $group {
        set iterm [sta::sta_to_db_pin [lindex $load 2]]
        $iterm disconnect
        $iterm connect $leaf_net
      }
      $leaf setLocation [expr {$x / $size}] [expr {$y / $size}]
      $leaf setPlacementStatus PLACED
      lappend added $name
      utl::info FLW 9654 [format "%d clock pins of %s on %s, %.0f ps." $size $net_name $name $arrival]
      lassign [eco_refeed_buffer $leaf [expr {$arrival - $stage_ps}] $master $span_um \
        $stage_ps $wire_ps $max_stages ${name}_feed] served cells
      lappend added {*}$cells
      incr count
    }
  }
  return [list $added $refed]
}

# Arrival and slew at SS at the clock pins behind each of these buffers that drive
# registers, and the port registers over limit_ps from the mean
proc eco_report_clocks {cells held_inputs limit_ps} {
  set block [ord::get_db_block]
  foreach name $cells {
    set net [gate_output_net [$block findInst $name]]
    set pins {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [is_buffer_inst [$iterm getInst]] || [is_gate_inst [$iterm getInst]]} { continue }
      lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    if {![llength $pins]} { continue }
    set arrival [expr {[tcl::mathop::+ {*}[lmap pin $pins { eco_arrival $pin }]] / [llength $pins]}]
    set slew [expr max([join [lmap pin $pins { get_property $pin slew_max }] ,])]
    utl::info FLW 9655 [format "%s: %d clock pins, arrival %.1f ps, slew up to %.1f ps at SS." \
      $name [llength $pins] $arrival $slew]
  }
  lassign [eco_port_registers $held_inputs] ports mean fast_mean arrivals
  dict for {cell pin} $ports {
    set slow [expr {[dict get $arrivals $pin slow] * 1e12 - $mean}]
    set fast [expr {[dict get $arrivals $pin fast] * 1e12 - $fast_mean}]
    if {abs($slow) <= $limit_ps && abs($fast) <= $limit_ps} { continue }
    utl::info FLW 9656 [format "Port register %s %.1f ps at SS and %.1f ps at FF from the mean, on %s." \
      $cell $slow $fast [get_full_name [get_nets -of_objects $pin]]]
  }
}
