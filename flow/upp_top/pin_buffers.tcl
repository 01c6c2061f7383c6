# Buffers at the partitions' pins that drive the top's output ports
# The port buffers stand in the south margin, under their pins, so a partition
# output that goes straight to a top port, as each scan_out pin does, drove the
# whole run from its block's edge to the margin itself. On the global routes of
# the top on the partition's run 3 views, u_part4/scan_out[11] drove 26.8 fF and
# took 727 ps from the partition's clock pin against 669 ps unloaded, and
# scan_out[59] missed its output budget by 34.6 ps (runs/upp_top_grt_8.rst). Each
# such pin now drives a buffer beside it, placed at the pin after global placement
# and legalized with the rest.
source $::env(TOP_ROOT)/flow/common/clock_gates.tcl
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(TOP_PIN_BUFFER)]
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} { continue }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![is_buffer_inst [$driver getInst]]} { continue }
  set input_net NULL
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} { set input_net [$iterm getNet] }
  }
  if {$input_net eq "NULL"} { continue }
  set source [$input_net getFirstOutput]
  if {$source eq "NULL" || [[[$source getInst] getMaster] getName] ne "upp_part"} { continue }
  set inst [odb::dbInst_create $block $master pin_buffer_$count]
  set net [odb::dbNet_create $block pin_buffer_net_$count]
  $source disconnect
  $source connect $net
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $net }
    if {[$iterm isOutputSignal]} { $iterm connect $input_net }
  }
  lassign [$source getAvgXY] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr count
}
utl::info FLW 230 "$count partition pins that drive top outputs got a buffer beside them."
