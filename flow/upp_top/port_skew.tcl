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
