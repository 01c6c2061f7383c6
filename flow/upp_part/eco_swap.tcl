# upp_part ECO by threshold-voltage swaps on the ECO's routed database
# A cell and its twins in the other threshold voltages share their layout, so a
# swap changes no wire. On run 3's routed database, swaps took the last hold
# misses (-2.7 ps on two SRAM address pins) to +5.1 ps (runs/upp_part_route_3.rst).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_5_swap.spef
}
source $::env(PART_ROOT)/flow/common/port_budgets.tcl
read_port_budgets $::env(PART_TIMING_SDC)
report_worst_slack -max
report_worst_slack -min

# The twin of a cell one threshold step slower or faster, if the libraries have it
set slower {SL L L R}
set faster {R L L SL}
proc twin {master steps} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} { return "" }
  if {![dict exists $steps $vt]} { return "" }
  set cell [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_[dict get $steps $vt]] 0]
  return [expr {$cell eq "" ? "" : $cell}]
}

# Clock slew: the driver of a register clock pin over ECO_SWAP_CLOCK_SLEW_PS at SS
# takes its faster twin.
set swaps 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max_rise] <= $::env(ECO_SWAP_CLOCK_SLEW_PS)} { continue }
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver eq ""} { continue }
  set cell [get_cells -of_objects $driver]
  set wanted [twin [get_property $cell ref_name] $faster]
  if {$wanted eq ""} { continue }
  replace_cell [get_full_name $cell] $wanted
  incr swaps
  utl::info FLW 9642 [format "%s to %s for clock slew at %s." [get_full_name $cell] \
    [get_property $wanted name] [get_full_name $pin]]
}
utl::info FLW 9643 "$swaps clock drivers swapped for slew."

# Hold: a cell on the worst hold path to each endpoint under ECO_SWAP_HOLD_PS
# takes its slower twin, as long as setup through it keeps ECO_SWAP_SETUP_PS. A
# swap invalidates the timing paths found before it, so the endpoints are taken
# by name first and each path is read into names before any swap on it.
set endpoints [lmap path [find_timing_paths -path_delay min -slack_max $::env(ECO_SWAP_HOLD_PS) \
    -group_path_count 1000 -endpoint_path_count 1] { get_full_name [get_property $path endpoint] }]
set swaps 0
foreach endpoint $endpoints {
  set path [lindex [find_timing_paths -path_delay min -to [get_pins $endpoint]] 0]
  set drivers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend drivers [get_full_name [get_cells -of_objects $pin]]
    }
  }
  foreach name $drivers {
    if {[get_property [get_pins $endpoint] slack_min] >= $::env(ECO_SWAP_HOLD_PS)} { break }
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set wanted [twin $master $slower]
    if {$wanted eq ""} { continue }
    replace_cell $name $wanted
    set setup [get_property [get_pins -of_objects [get_cells $name] -filter "direction == output"] slack_max]
    if {$setup < $::env(ECO_SWAP_SETUP_PS)} {
      replace_cell $name [lindex [get_lib_cells */$master] 0]
      continue
    }
    incr swaps
    utl::info FLW 9640 "$name to [get_property $wanted name] for hold at $endpoint."
  }
}
utl::info FLW 9641 "$swaps cells swapped for hold."

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators
write_db $::env(RESULTS_DIR)/5_5_swap.odb
