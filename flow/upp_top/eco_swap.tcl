# upp_top ECO by threshold-voltage swaps of clock buffers on the touch-up's routed
# database, timed on that database's own extraction (flow/upp_top/eco_extract.tcl)
#
# A cell and its twins in the other threshold voltages share their layout, so a
# swap changes no wire and the database needs no routing. A register that misses
# setup at SS by a few picoseconds gets a later capture clock: the buffers on the
# single-load chain above its clock leaf, and the leaf, swap one at a time from
# LVT to RVT. That chain clocks exactly the leaf's registers, so each swap is
# judged on those registers alone: it stays only if the missing endpoint gains,
# hold at every one of their inputs keeps TOP_SWAP_HOLD_PS, setup from each of
# them keeps TOP_SWAP_SETUP_PS (or what it had, if less), and their clock slew
# stays under TOP_SWAP_CLOCK_SLEW_PS. On the touch-up's third form, after its
# second round, sign-off read setup -1.1 ps at SS into
# u_eg_merge2.eg_slot_valid[0] from eg_ready[2]; in a probe, the first buffer
# above that register's leaf in RVT read +4.0 ps there (runs/upp_top_touchup_3.rst).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_touchup.odb 5_route.sdc
source $::env(TOP_ROOT)/flow/upp_top/net_names.tcl
utl::info FLW 9620 "[rename_nets_apart] nets renamed apart from instances of the same name."
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_5_swap.spef
}
source $::env(TOP_ROOT)/flow/common/port_budgets.tcl
read_port_budgets $::env(TOP_TIMING_SDC)
source $::env(TOP_ROOT)/flow/common/slack_report.tcl
report_corner_slack
set over_before [report_port_skew $::env(TOP_ECO_PORT_SKEW_PS)]

# The registers that a clock leaf drives, and the buffers of the single-load chain
# above it, the leaf last
proc swap_leaf_registers {leaf} {
  set output [lindex [get_pins -of_objects $leaf -filter "direction == output"] 0]
  return [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
}
proc swap_chain {leaf levels} {
  set chain [list $leaf]
  set cell $leaf
  for {set level 0} {$level < $levels} {incr level} {
    set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    set net [get_nets -quiet -of_objects $input]
    if {$net eq ""} { break }
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} { break }
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} { break }
    set cell [get_cells -of_objects $driver]
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} { break }
    set chain [linsert $chain 0 $cell]
  }
  return $chain
}
# Worst hold at the registers' inputs, worst setup from their outputs, and the
# worst clock slew at their clock pins, in ps
proc swap_register_figures {registers} {
  set hold 1e9
  set setup 1e9
  set slew 0.0
  foreach register $registers {
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        continue
      }
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack ne "INF"} { set hold [expr {min($hold, $slack)}] }
    }
    foreach pin [get_pins -of_objects $register -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF"} { set setup [expr {min($setup, $slack)}] }
    }
  }
  return [list $hold $setup $slew]
}

set endpoints [lmap path [find_timing_paths -path_delay max -slack_max $::env(TOP_SWAP_SETUP_PS) \
    -group_path_count 100 -endpoint_path_count 1] { get_full_name [get_property $path endpoint] }]
utl::info FLW 9697 "[llength $endpoints] endpoints under $::env(TOP_SWAP_SETUP_PS) ps of setup slack."
set swapped {}
foreach endpoint $endpoints {
  # An output port (scan_out[78] after the touch-up on the packer change's
  # partition) has no register to swap for.
  if {[get_pins -quiet $endpoint] eq ""} { continue }
  set register [get_cells -of_objects [get_pins $endpoint]]
  set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
  if {$clock_pin eq ""} { continue }
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] 0]
  if {$driver eq ""} { continue }
  set leaf [get_cells -of_objects $driver]
  if {![get_property [get_lib_cells -of_objects $leaf] is_buffer]} { continue }
  set registers [swap_leaf_registers $leaf]
  foreach cell [swap_chain $leaf $::env(TOP_SWAP_CLOCK_LEVELS)] {
    set slack [get_property [get_pins $endpoint] slack_max]
    if {$slack >= $::env(TOP_SWAP_SETUP_PS)} { break }
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {![regexp {_L$} $master]} { continue }
    set twin [lindex [get_lib_cells -quiet */[regsub {_L$} $master _R]] 0]
    if {$twin eq ""} { continue }
    lassign [swap_register_figures $registers] hold setup slew
    replace_cell $name $twin
    lassign [swap_register_figures $registers] hold_now setup_now slew_now
    set gained [expr {[get_property [get_pins $endpoint] slack_max] - $slack}]
    if {$gained <= 0 || $hold_now < min($hold, $::env(TOP_SWAP_HOLD_PS))
        || $setup_now < min($setup, $::env(TOP_SWAP_SETUP_PS)) || $slew_now > $::env(TOP_SWAP_CLOCK_SLEW_PS)} {
      replace_cell $name [lindex [get_lib_cells */$master] 0]
      utl::info FLW 9698 [format "%s stays %s: gain %.1f ps, hold %.1f ps, setup %.1f ps, clock slew %.1f ps." \
        $name $master $gained $hold_now $setup_now $slew_now]
      continue
    }
    lappend swapped $name $master
    utl::info FLW 9699 [format "%s to %s for setup at %s: %.1f to %.1f ps; its %d registers' hold %.1f, setup %.1f ps." \
      $name [get_property $twin name] $endpoint $slack [get_property [get_pins $endpoint] slack_max] \
      [llength $registers] $hold_now $setup_now]
  }
}
utl::info FLW 9700 "[expr {[llength $swapped] / 2}] clock buffers swapped to the regular threshold voltage."

# The swaps move port registers' clocks too: none may take a port register over
# the limit that was under it.
if {[report_port_skew $::env(TOP_ECO_PORT_SKEW_PS)] > $over_before} {
  error "The swaps took port registers over $::env(TOP_ECO_PORT_SKEW_PS) ps of port skew."
}
report_corner_slack
report_check_types -max_slew -max_capacitance -violators
write_db $::env(RESULTS_DIR)/5_5_swap.odb
