# Hold repair with the cells that an ECO keeps (flow/common/eco_nets.tcl).
# KEPT_CELLS=buffers keeps what eco_kept_buffers gives: hold repair must then end
# with no hold miss, the clock gate's master and every kept net's pins unchanged.
# KEPT_CELLS=gates also keeps the clock gate, whose SE shares its net with the
# scan flops' SE: hold repair must then stop with an error, which shows that the
# check above can fail.
# Run with openroad -no_init -exit from the repository root (make flow-tests).
source tests/flow/toy_design.tcl
set x 3000
foreach inst [$block getInsts] {
  $inst setLocation $x 2160
  $inst setPlacementStatus PLACED
  incr x 1500
}
detailed_placement
source $platform/setRC.tcl

# scan_en arrives 80 ps before the clock edge at the least, so that its loads miss
# hold by 50 to 70 ps; the other inputs arrive late enough to hold.
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 50 -clock clk [get_ports {en d}]
set_input_delay -max 0 -clock clk [get_ports scan_en]
set_input_delay -min -80 -clock clk [get_ports scan_en]
set_output_delay 0 -clock clk [get_ports q]
estimate_parasitics -placement

source flow/common/clock_gates.tcl
source flow/common/eco_nets.tcl
set hold_before [sta::worst_slack_cmd min]
expect [expr {$hold_before < -50e-12}] [format "hold misses before the repair (%.1f ps)" [expr {$hold_before * 1e12}]]
set kept_nets [eco_clock_and_scan_nets $block clk scan_en]
set kept_names [lsort [lmap net $kept_nets { get_full_name $net }]]
expect [expr {$kept_names eq {clk clk_b gclk scan_en}}] "kept nets: $kept_names"
set kept_cells [lsort [eco_kept_buffers $kept_nets]]
expect [expr {$kept_cells eq {{clock_buffer\[0\]} port_buffer}}] "kept cells: $kept_cells"
if {$::env(KEPT_CELLS) eq "gates"} {
  lappend kept_cells gate
}
set pins_before [eco_net_pins $block]
set_dont_touch $kept_nets
set_dont_touch [eco_get_cells $kept_cells]
foreach name $kept_cells {
  expect [[$block findInst $name] isDoNotTouch] "$name is set not to be touched"
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set failed [catch {repair_timing -hold -hold_margin 5 -verbose} message]

if {$::env(KEPT_CELLS) eq "gates"} {
  expect [expr {$failed}] "hold repair stops with the gate kept: $message"
} else {
  expect [expr {!$failed}] "hold repair ends"
  set hold_after [sta::worst_slack_cmd min]
  expect [expr {$hold_after >= 0}] [format "no hold miss after the repair (%.1f ps)" [expr {$hold_after * 1e12}]]
  set gate_master [[[$block findInst gate] getMaster] getName]
  expect [expr {$gate_master eq "ICGx1_ASAP7_75t_R"}] "the gate keeps its master ($gate_master)"
  set gate_se_net [[[$block findInst gate] findITerm SE] getNet]
  expect [expr {[$gate_se_net getName] ne "se"}] "the gate's SE is buffered apart from the port buffer's net"
  set pins_after [eco_net_pins $block]
  foreach name $kept_names {
    expect [expr {[dict get $pins_before $name] eq [dict get $pins_after $name]}] "$name keeps its pins"
  }
}
if {$failures} {
  puts "kept_cells ($::env(KEPT_CELLS)): $failures checks failed"
  exit 1
}
puts "kept_cells ($::env(KEPT_CELLS)): all checks passed"
