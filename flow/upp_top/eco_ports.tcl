# Repeaters on long nets into the output port buffers
#
# The port buffers stand in the south margin, and the upper partitions' scan_out
# pins drive theirs through a pin buffer at the upper edge of the channel between
# the partition rows (flow/upp_top/pin_buffers.tcl). Those nets run about 153 um
# straight down a vertical channel, and on v6 37 of them read 360 to 411 ps of
# slew at the port buffer after the ECO's repairs (limit 320), with a BUFx24
# driver still 383 ps (runs/upp_top_eco_1.rst). Design repair left them. Here each
# such net longer than span_um gets evenly spaced repeaters on the line from its
# driver to the port buffer, in the channel that the net already runs in, where
# the port buffer's input reads over slew_ps.
# A net from a driver named like drivers that is longer than length_um gets them
# whatever its slew: the ECO times the nets on the routed database that it starts
# from, and the fourth attempt's fresh route left 12 of the partitions' scan
# output nets, whose slew read under 300 ps, up to 63.3 ps short of setup at SS
# (scan_out[6]: 230 ps from its pin buffer through the port buffer; v6 met them).
# The caller legalises them with the ECO's other cells.
#
# Inputs were tried the same way in a probe on placement estimates: a repeater
# halfway up cp_valid's 143 um run to the steering unit's clock gate gained 1 ps
# (106.0 ps from input buffer to gate output before, 105.2 after), so inputs get
# none.
source $::env(TOP_ROOT)/flow/common/clock_gates.tcl

proc eco_pin_slew {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# A line of repeaters from driver toward the point (x1, y1). Loads with their own
# distance from the driver past a repeater's move to the furthest such repeater.
proc eco_repeater_line {block master driver loads x1 y1 stages prefix} {
  upvar 1 count count
  lassign [$driver getAvgXY] found x0 y0
  set net [$driver getNet]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set from $net
  set added {}
  set line {}
  for {set i 1} {$i <= $stages} {incr i} {
    set name ${prefix}_$count
    incr count
    set inst [odb::dbInst_create $block $master $name]
    set to [odb::dbNet_create $block ${name}_net]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $from }
      if {[$iterm isOutputSignal]} { $iterm connect $to }
    }
    set f [expr {double($i) / ($stages + 1)}]
    $inst setLocation [expr {round($x0 + $f * ($x1 - $x0) - [$master getWidth] / 2)}] \
      [expr {round($y0 + $f * ($y1 - $y0))}]
    $inst setPlacementStatus PLACED
    lappend added $name
    lappend line [list [expr {$f * $length}] $to]
    set from $to
  }
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    set target NULL
    foreach step $line {
      if {[lindex $step 0] < $distance} { set target [lindex $step 1] }
    }
    if {$target ne "NULL"} {
      $load disconnect
      $load connect $target
    }
  }
  return $added
}

# The walk from each output port to the net into its buffer is the one in
# flow/upp_top/pin_buffers.tcl, kept apart so that the placement stage's inputs,
# which v6 was built from, stay as they are.
proc eco_repeat_port_nets {master_name span_um slew_ps length_um drivers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "No master $master_name." }
  set added {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} { continue }
    set port_buffer [[$bterm getNet] getFirstOutput]
    if {$port_buffer eq "NULL" || ![is_buffer_inst [$port_buffer getInst]]} { continue }
    set load NULL
    foreach iterm [[$port_buffer getInst] getITerms] {
      if {[$iterm isInputSignal]} { set load $iterm }
    }
    if {$load eq "NULL" || [$load getNet] eq "NULL"} { continue }
    set net [$load getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} { continue }
    set slew [eco_pin_slew $load]
    lassign [$driver getAvgXY] found x0 y0
    lassign [$load getAvgXY] found x1 y1
    set span [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set long [expr {$span > $length_um && [string match $drivers [[$driver getInst] getName]]}]
    if {$slew <= $slew_ps && !$long} { continue }
    set stages [expr {int(ceil($span / $span_um)) - 1}]
    if {$stages < 1} { continue }
    set line [eco_repeater_line $block $master $driver [list $load] $x1 $y1 $stages eco_port_repeater]
    lappend added {*}$line
    utl::info FLW 9670 [format "%s: %.1f ps of slew at %s, %.0f um from %s, %d repeaters." [$bterm getName] \
      $slew [[$port_buffer getInst] getName] $span [[$driver getInst] getName] $stages]
  }
  return $added
}
