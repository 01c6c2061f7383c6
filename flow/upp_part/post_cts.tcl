# upp_part after the clock tree: SRAM clocks, constraints and timing repair

# Register tree: the clock nets that the clock port reaches through buffers
# alone, each with the number of registers it clocks
set clock_port [lindex [get_property [lindex [all_clocks] 0] sources] 0]
set register_clocks {}
foreach pin [all_registers -clock_pins] { dict set register_clocks [get_full_name $pin] 1 }
set queue [list [get_nets -of_objects $clock_port]]
set leaves {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  set registers 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set next [get_nets -quiet -of_objects $output]
      if {[llength $next]} { lappend queue $next }
    } elseif {[dict exists $register_clocks [get_full_name $pin]]} {
      incr registers
    }
  }
  if {$registers > 0} { lappend leaves $net }
}

# SRAM clock pins on the nearest leaf net of the register tree
# A leaf buffer next to the SRAM clocks it with the registers around it, and
# hold repair then works against one arrival instead of two trees.
foreach entry $::sram_clock_pins {
  set iterm [lindex $entry 0]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach net $leaves {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    lassign [$inst getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect [sta::sta_to_db_net $best]
  utl::info FLW 9511 [format "%s/%s on %s, driver %.1f um away." [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [get_full_name $best] [expr {$best_distance / 1000.0}]]
}
estimate_parasitics -placement

# Constraints against the built tree
set ::clock_tree_built 1
source $::env(PART_TIMING_SDC)
estimate_parasitics -placement

# Timing repair, then legal placement
repair_timing_helper
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Slack after repair, by corner
report_worst_slack -max
report_worst_slack -min
report_tns
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -format end -group_path_count 1
  report_checks -path_delay min -scenes $scene -format end -group_path_count 1
}
report_clock_skew
