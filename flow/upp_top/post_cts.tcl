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
set target [expr {$mean - $insertion}]

# Each partition pin joins the net of the tree buffer whose output arrival is nearest
# the target, counting 1 ps for each um between the buffer and the pin.
set candidates {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
      lassign [$inst getLocation] x y
      lappend candidates [list [$iterm getNet] [get_property $pin arrival_max_rise] $x $y]
    }
  }
}
foreach iterm $::top_partition_clocks {
  lassign [$iterm getAvgXY] located pin_x pin_y
  set best ""
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set cost [expr {abs($arrival - $target) + $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  lassign $best net arrival x y
  $iterm connect $net
  utl::info FLW 192 [format "%s on %s, buffer arrival %.1f ps for a target of %.1f ps, %.1f um away" \
    [[$iterm getInst] getName] [$net getName] $arrival $target \
    [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]]
}
estimate_parasitics -placement
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == upp_part"] -filter "name == clk"] {
  utl::info FLW 194 [format "%s arrival %.1f ps, its registers at %.1f ps" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [expr {[get_property $pin arrival_max_rise] + $insertion}]]
}

# Scan chains are stitched by location across leaves of the tree, so most of the hold
# repair is on scan-in pins (1,653 of them below zero at FF before repair), more than
# the resizer's default share of buffers allows.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
