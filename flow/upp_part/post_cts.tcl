# upp_part after the clock tree: port registers, SRAM clocks, constraints and repair
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_cell [lindex [get_lib_cells */$::env(CTS_CLOCK_BUFFER)] 0]
set buffer_master [[ord::get_db] findMaster $::env(CTS_CLOCK_BUFFER)]
set_propagated_clock [all_clocks]

# Registers on port paths: the ends of paths from the inputs and the starts of
# paths to the outputs. scan_en reaches every flop and is left out, and so are
# clock gates and SRAMs, which are no sinks of the tree.
set register_clocks [lmap pin [all_registers -clock_pins] {
  expr {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory] ? [continue] : $pin}
}]
set registers {}
foreach pin $register_clocks { dict set registers [get_full_name [get_cells -of_objects $pin]] $pin }
set inputs [lmap port [all_inputs -no_clocks] {
  expr {[get_full_name $port] eq "scan_en" ? [continue] : $port}
}]
set port_clocks {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_full_name [get_cells -quiet -of_objects [get_property $path endpoint]]]
  if {[dict exists $registers $cell]} { dict set port_clocks $cell [dict get $registers $cell] }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_full_name [get_cells -quiet -of_objects [get_property $path startpoint]]]
  if {[dict exists $registers $cell]} { dict set port_clocks $cell [dict get $registers $cell] }
}
set port_clocks [dict values $port_clocks]
utl::info FLW 9510 "[llength $port_clocks] registers on port paths."

# Padding ahead of the ungated port registers
# The builder pads the ungated branch with a chain of single-load buffers to
# match the gated branches, and it ends later than the mean arrival. Stages come
# out of that chain until the ungated port registers are centred on the mean.
estimate_parasitics -placement
set total 0.0
foreach pin $register_clocks { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
set mean [expr {$total / [llength $register_clocks]}]
set ungated 0
set offsets {}
set stages {}
foreach pin $port_clocks {
  set chain {}
  set net [get_nets -of_objects $pin]
  set gated 0
  while {1} {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} { break }
    set cell [get_cells -of_objects $driver]
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      set gated 1
      break
    }
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] == 1} {
      lappend chain [get_full_name $cell]
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  if {$gated} { continue }
  incr ungated
  lappend offsets [expr {[get_property $pin arrival_max_rise] - $mean}]
  foreach name $chain { dict incr stages $name }
}
set padding [lmap {name count} $stages { expr {$count == $ungated ? $name : [continue]} }]
if {$ungated && [llength $padding]} {
  set delays [lmap name $padding {
    set cell [get_cells $name]
    expr {[get_property [get_pins -of_objects $cell -filter "direction == output"] arrival_max_rise]
          - [get_property [get_pins -of_objects $cell -filter "direction == input"] arrival_max_rise]}
  }]
  set stage [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  set centre [expr {([tcl::mathfunc::min {*}$offsets] + [tcl::mathfunc::max {*}$offsets]) / 2}]
  set count [expr {min(max(round($centre / $stage), 0), [llength $padding] - 1)}]
  utl::info FLW 9518 [format "%d ungated port registers %.1f to %.1f ps from the mean, %d padding stages of %.1f ps, %d taken out." \
    $ungated [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [llength $padding] $stage $count]
  if {$count > 0} {
    remove_buffers {*}[lrange [lreverse $padding] 0 [expr {$count - 1}]]
  }
}

# The timing pin of a database pin
proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Clock gate drive
# An ICGx1 that drives a register's clock pin beside its subtree's first buffer
# left the writer's cur_half with 71 ps of clock slew at TT (limit 60) on the
# second layout. A gate whose output slew at the slow corner exceeds
# GATE_SLEW_PS takes the next size up. This comes ahead of the moves below,
# which it would undo: sized up after them, the writer's gates ran 85 ps early.
source $::env(PART_ROOT)/flow/common/clock_gates.tcl
set gates [lmap inst [$block getInsts] { expr {[is_gate_inst $inst] ? $inst : [continue]} }]
set resized [size_clock_gates $gates $::env(GATE_SLEW_PS)]
utl::info FLW 9522 "$resized clock gate resizes for output slew."

# Clock gates to the mean arrival
# The builder balances gated branches coarsely. On the second layout the writer's
# a-stage registers, which feed the mouth registers, arrived 70 ps before the mean
# at SS and the BFP's head registers 69 ps after it, and the hold repair paid for
# the difference. A gate whose registers are on average more than GATE_SKEW_PS from
# the mean gets one more buffer stage ahead of its clock pin, or moves up past one
# buffer of the tree: one step a round, one way only, and a gate moves only in a
# round where no gate above it does.
set gates [centre_clock_gates $register_clocks $buffer_master $::env(GATE_SKEW_PS) $::env(GATE_ROUNDS) gate_clock]
utl::info FLW 9523 "[remove_unloaded_buffers] buffers without loads removed."

# Port registers to the mean arrival
# At the slow corner, a port register more than PORT_SKEW_PS after the mean moves
# up to the net ahead of its leaf buffer, and one more than PORT_SKEW_PS ahead
# gets one more buffer stage. A register moves one way only, and the step repeats
# until none is outside.
estimate_parasitics -placement
set moved {}
for {set round 1} {$round <= 8} {incr round} {
  set total 0.0
  foreach pin $register_clocks { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  set mean [expr {$total / [llength $register_clocks]}]
  set early {}
  set late {}
  foreach pin $port_clocks {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    set direction [expr {[dict exists $moved $pin] ? [dict get $moved $pin] : ""}]
    if {$offset < -$::env(PORT_SKEW_PS) && $direction ne "up"} {
      dict lappend early [get_nets -of_objects $pin] $pin
    } elseif {$offset > $::env(PORT_SKEW_PS) && $direction ne "down"} {
      # A gated register moves with its clock gate, a free one by itself.
      set mover $pin
      set net [get_nets -of_objects $pin]
      while {1} {
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} { break }
        set cell [get_cells -of_objects $driver]
        set input [get_pins -of_objects $cell -filter "direction == input"]
        if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
          set mover [get_pins -of_objects $cell -filter "is_clock"]
          break
        }
        set net [get_nets -of_objects $input]
      }
      dict lappend late $mover $pin
    }
  }
  utl::info FLW 9512 [format "Round %d: mean arrival %.1f ps; port registers early on %d nets, late on %d." \
    $round $mean [dict size $early] [dict size $late]]
  if {![dict size $early] && ![dict size $late]} { break }

  # One more stage, at the net's driver, so the wire to the other loads stays as it was
  set index 0
  dict for {net pins} $early {
    set db_net [sta::sta_to_db_net $net]
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} { lassign [$iterm getAvgXY] found x y }
    }
    foreach bterm [$db_net getBTerms] {
      set box [$bterm getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name port_clock_delay_${round}_$index -net_name port_clock_${round}_$index
    foreach pin $pins { dict set moved $pin down }
    incr index
  }

  # Up one level, past a buffer of the tree, to a net that a buffer drives
  set undo {}
  dict for {mover pins} $late {
    set net [get_nets -of_objects $mover]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq "" || ![get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] is_buffer]} {
      continue
    }
    set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    set parent [get_nets -of_objects $input]
    set parent_driver [lindex [get_pins -quiet -of_objects $parent -filter "direction == output"] 0]
    if {$parent_driver eq "" || ![get_property [get_lib_cells -of_objects [get_cells -of_objects $parent_driver]] is_buffer]} {
      continue
    }
    set before 0.0
    foreach pin $pins { set before [expr {$before + abs([get_property $pin arrival_max_rise] - $mean)}] }
    set iterm [sta::sta_to_db_pin $mover]
    lappend undo [list $iterm [$iterm getNet] $pins $before]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net $parent]
    foreach pin $pins { dict set moved $pin up }
  }
  estimate_parasitics -placement

  # A move that leaves its registers further from the mean is taken back.
  set restored 0
  foreach entry $undo {
    lassign $entry iterm old_net pins before
    set after 0.0
    foreach pin $pins { set after [expr {$after + abs([get_property $pin arrival_max_rise] - $mean)}] }
    if {$after > $before} {
      $iterm disconnect
      $iterm connect $old_net
      incr restored
    }
  }
  if {$restored} {
    utl::info FLW 9517 "Took back $restored of [llength $undo] moves that left their registers further from the mean."
    estimate_parasitics -placement
  }
}

# Register tree: the nets that reach registers from the clock port through
# buffers alone, with the arrival at each net's driver
set clock_port [lindex [get_property [lindex [all_clocks] 0] sources] 0]
set register_iterms {}
foreach pin $register_clocks { dict set register_iterms [sta::sta_to_db_pin $pin] 1 }
set queue [list [[$block findBTerm [get_full_name $clock_port]] getNet]]
set parents {}
set leaves {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    if {[get_property $cell is_buffer]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
          dict set parents [$output getNet] [list $net $output]
        }
      }
    } elseif {[dict exists $register_iterms $iterm]} {
      incr registers
    }
  }
  if {$registers > 0} { lappend leaves $net }
}
set taps {}
foreach net $leaves {
  while {[dict exists $parents $net] && ![dict exists $taps $net]} {
    lassign [dict get $parents $net] parent driver
    dict set taps $net [get_property [sta_pin $driver] arrival_max_rise]
    set net $parent
  }
}

# SRAM clock branch
# The SRAMs stand in one row with their clock pins in pairs across each channel,
# so their branch is a binary tree built by hand over the pins in x order, each
# buffer at the middle of the two it drives, just below the pins. A last buffer
# next to the tapped net's driver keeps the branch's long wire off that net. The
# branch taps the register tree at the net whose arrival puts the SRAMs
# SRAM_CLOCK_LEAD_PS ahead of the mean register arrival: they need fewer hold
# cells at their inputs, and their read data keeps about 200 ps of hold to spare.
set nodes {}
foreach entry $::sram_clock_pins {
  set iterm [lindex $entry 0]
  lassign [$iterm getAvgXY] found x y
  lappend nodes [list $x $y $iterm]
}
set nodes [lsort -integer -index 0 $nodes]
set level 0
while {[llength $nodes] > 1} {
  set next {}
  set index 0
  foreach {left right} $nodes {
    lassign $left left_x left_y left_pin
    lassign $right right_x right_y right_pin
    set x [expr {($left_x + $right_x) / 2}]
    set y [expr {min($left_y, $right_y) - 2 * $dbu}]
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_${level}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_${level}_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $left_pin connect $net
    $right_pin connect $net
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
  }
  set nodes $next
  incr level
}
set tap_buffer [odb::dbInst_create $block $buffer_master sram_clock_tap]
$tap_buffer setPlacementStatus PLACED
set net [odb::dbNet_create $block sram_clock_trunk]
$net setSigType CLOCK
[$tap_buffer findITerm Y] connect $net
[lindex $nodes 0 2] connect $net
set root_input [$tap_buffer findITerm A]

# The tap buffer follows its tap, beside the tapped net's driver.
proc sram_tap {buffer net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      $buffer setLocation $x $y
    }
  }
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect $net
}
sram_tap $tap_buffer [lindex [lsort -real -stride 2 -index 1 $taps] 0]
estimate_parasitics -placement

proc sram_arrivals {} {
  set times {}
  foreach entry $::sram_clock_pins {
    set pin [sta_pin [lindex $entry 0]]
    lappend times [get_property $pin arrival_max_rise]
  }
  return $times
}
set target [expr {$mean - $::env(SRAM_CLOCK_LEAD_PS)}]
for {set round 1} {$round <= 3} {incr round} {
  set times [sram_arrivals]
  set sram_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set tap [$root_input getNet]
  set branch [expr {$sram_mean - [dict get $taps $tap]}]
  set best $tap
  set best_error [expr {abs($sram_mean - $target)}]
  dict for {net arrival} $taps {
    set error [expr {abs($arrival + $branch - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  utl::info FLW 9515 [format "SRAM round %d: SRAMs at %.1f to %.1f ps, mean %.1f, target %.1f, branch %.1f ps from %s; next tap %s." \
    $round [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $sram_mean $target $branch \
    [$tap getName] [$best getName]]
  if {$best eq $tap} { break }
  sram_tap $tap_buffer $best
  estimate_parasitics -placement
}
foreach entry $::sram_clock_pins {
  set pin [sta_pin [lindex $entry 0]]
  utl::info FLW 9516 [format "%s arrives %.1f ps after the clock edge, %.1f ps from the mean, slew %.1f ps." \
    [get_full_name $pin] [get_property $pin arrival_max_rise] [expr {[get_property $pin arrival_max_rise] - $mean}] \
    [get_property $pin slew_max_rise]]
}

# Port registers and SRAMs against the mean arrival, late at the slow corner and
# early at the fast one
set means {}
foreach property {arrival_max_rise arrival_min_rise} {
  set total 0.0
  foreach pin $register_clocks { set total [expr {$total + [get_property $pin $property]}] }
  dict set means $property [expr {$total / [llength $register_clocks]}]
}
set outside 0
foreach pin $port_clocks {
  set offsets [lmap {property mean} $means { expr {[get_property $pin $property] - $mean} }]
  if {abs([lindex $offsets 0]) > $::env(PORT_SKEW_PS) || abs([lindex $offsets 1]) > $::env(PORT_SKEW_PS)} {
    incr outside
    utl::warn FLW 9513 [format "%s stays %.1f ps (slow) and %.1f ps (fast) from the mean arrival." \
      [get_full_name $pin] {*}$offsets]
  }
}
utl::info FLW 9514 "[expr {[llength $port_clocks] - $outside}] of [llength $port_clocks] port registers within $::env(PORT_SKEW_PS) ps of the mean arrival at both corners."

# Clock buffers beside the straps, before the repair and legal placement
source $::env(PART_ROOT)/flow/upp_part/straps.tcl
clock_buffers_to_straps

# Constraints against the built tree
# The written stage SDC leaves out the port delays, which each later stage reads
# again on its own parasitics (flow/common/port_budgets.tcl).
source $::env(PART_ROOT)/flow/common/port_budgets.tcl
estimate_parasitics -placement
read_port_budgets $::env(PART_TIMING_SDC)
write_sdc_without_port_budgets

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
