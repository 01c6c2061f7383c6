# Worst slack, TNS and the worst endpoint of each check at each corner
proc report_corner_slack {} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -format end -group_path_count 1
    report_checks -path_delay min -scenes $scene -format end -group_path_count 1
  }
}

# Registers on port paths of the first clock, as {cell clock_pin}, with the clock
# arrivals of every register by corner and their means. The flow's SDC leaves
# scan_en free, while both sign-off modes hold it by case analysis, so its paths
# (to every scan flop) are left out.
proc port_registers {{held_inputs {scan_en}}} {
  lassign [::clock_arrival::measure [get_property [lindex [all_clocks] 0] name]] name pins means
  set clock_pins {}
  dict for {pin corners} $pins { dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin }
  set port_registers {}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $held_inputs} { lappend inputs $port }
  }
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_full_name [get_cells -quiet -of_objects [get_property $path endpoint]]]
    if {[dict exists $clock_pins $cell]} { dict set port_registers $cell [dict get $clock_pins $cell] }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_full_name [get_cells -quiet -of_objects [get_property $path startpoint]]]
    if {[dict exists $clock_pins $cell]} { dict set port_registers $cell [dict get $clock_pins $cell] }
  }
  return [list $port_registers $pins $means]
}

# Clock arrival of the registers on port paths against the mean of all registers,
# at each corner, as sign-off's port skew reads it. Returns the count of port
# registers over the limit, summed over the corners.
proc report_port_skew {limit_ps {held_inputs {scan_en}}} {
  lassign [port_registers $held_inputs] port_registers pins means
  set total 0
  dict for {corner mean} $means {
    set worst 0.0
    set worst_name ""
    set over 0
    dict for {cell pin} $port_registers {
      set offset [expr {([dict get $pins $pin $corner] - $mean) * 1e12}]
      if {abs($offset) > $limit_ps} { incr over }
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $cell
      }
    }
    utl::info FLW 9540 [format "Port skew at %s: worst %.1f ps (%s), %d of %d port registers over %g ps." \
      $corner $worst $worst_name $over [dict size $port_registers] $limit_ps]
    incr total $over
  }
  return $total
}
