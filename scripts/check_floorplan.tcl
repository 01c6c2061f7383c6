# upp_part floorplan and scan targets on a placed or final database
#
# Run in openroad with the flow's variables in the environment (the partition's
# part.mk does this): CHECK_ODB, CHECK_STAGE (place or final), DIE_AREA,
# MACRO_ROWS_HALO_X, MACRO_ROWS_HALO_Y, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER,
# SCAN_SYNC_PATTERN. Prints one line per check and exits 1 if any fails.

# Targets, from the plan's floorplan, clocks and test sections and the limits
set target_utilization 53.0
set final_tolerance 1.0
set growth_low 0.08
set growth_high 0.24
set aspect 2.0
set channel_low 14.0
set channel_high 18.0
set chain_count 12
set chain_max 800
set chain_balance 0.10
set gated_min 0.90
set slvt_max 0.32
set pin_order {
  bf_valid bf_ready bf_first bf_last bf_prb bf_tag bf_data
  cp_valid cp_ready cp_data cp_credit
  clk rst_n
  eg_valid eg_ready eg_data eg_sop eg_eop
  scan_en scan_in scan_out
}
set limits_file signoff/upp_part.limits.toml

set failures 0
proc result {ok item message} {
  global failures
  if {$ok} {
    puts "check_floorplan: pass $item: $message"
  } else {
    incr failures
    puts "check_floorplan: FAIL $item: $message"
  }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
set width [um [$die dx]]
set height [um [$die dy]]
result [expr {abs($width / $height - $aspect) <= 0.01 * $aspect}] outline \
  [format "die %.2f x %.2f um, aspect %.3f" $width $height [expr {$width / $height}]]
set setting [lmap value $::env(DIE_AREA) { expr {round($value * $dbu)} }]
result [expr {$setting eq [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]}] outline_setting \
  "die area equals DIE_AREA ($::env(DIE_AREA))"

# Utilization: cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isCore] || [$master getType] in {CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} { continue }
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$::env(CHECK_STAGE) eq "final"} {
  result [expr {abs($utilization - $target_utilization) <= $final_tolerance}] utilization \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%%" \
      $utilization $cell_area $macro_area $core_area $target_utilization]
} else {
  set low [expr {100.0 * ($cell_area * (1 + $growth_low) + $macro_area) / $core_area}]
  set high [expr {100.0 * ($cell_area * (1 + $growth_high) + $macro_area) / $core_area}]
  result [expr {$low <= $target_utilization && $target_utilization <= $high}] utilization \
    [format "%.1f%% placed; %.1f%% to %.1f%% after %.0f%% to %.0f%% cell growth, target %.0f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
      $utilization $low $high [expr {100 * $growth_low}] [expr {100 * $growth_high}] \
      $target_utilization $cell_area $macro_area $core_area]
}

# Keep-outs: no cell inside a macro's halo
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      incr intruders
      if {$intruders <= 5} { puts "  [$inst getName] lies in the halo of [$macro getName]" }
    }
  }
}
result [expr {$intruders == 0}] keepout \
  "$intruders cells inside the SRAM halos of $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um"

# Pins: all signal pins on the south edge, west to east in the plan's order
set expected {}
foreach port $pin_order {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $port} {
      lappend bits [list -1 $name]
    } elseif {[string first "$port\[" $name] == 0 && [regexp {\[(\d+)\]$} $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  lappend expected {*}[lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}
set placed {}
set off_edge 0
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    lappend supply_pins $bterm
    continue
  }
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$box yMin] != [$die yMin]} {
    incr off_edge
    puts "  [$bterm getName] is not on the south edge"
  }
  lappend placed [list [expr {[$box xMin] + [$box xMax]}] [$bterm getName]]
}
set actual [lmap pin [lsort -integer -index 0 $placed] { lindex $pin 1 }]
result [expr {$off_edge == 0}] pin_side "[llength $placed] signal pins, $off_edge off the south edge"
set first_wrong [lsearch -exact -not [lmap a $actual b $expected { expr {$a eq $b} }] 1]
result [expr {[llength $actual] == [llength $expected] && $first_wrong < 0}] pin_order \
  [expr {$first_wrong < 0 ? "[llength $actual] pins west to east in the plan's order" :
    "position $first_wrong holds [lindex $actual $first_wrong], the plan puts [lindex $expected $first_wrong] there"}]

# Routing layers: the flow's settings and the supply pins against the limits
set file [open $limits_file]
set limits [read $file]
close $file
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
result [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] routing_layers \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), limit $top_layer"
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_layers {}
foreach bterm $supply_pins {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
  }
}
set supply_layers [lsort -unique $supply_layers]
result [expr {[llength $supply_pins] >= 2 && $supply_layers eq [list $top_supply_layer]}] supply_pins \
  "[llength $supply_pins] supply ports on [join $supply_layers {, }], limit $top_supply_layer"
set high_signal 0
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $supply_pins $bterm] >= 0} { continue }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_signal }
    }
  }
}
result [expr {$high_signal == 0}] signal_pin_layers "$high_signal signal pin shapes above $top_layer"

# SRAMs: one row along the north edge, four facing pairs, bank i of both halves
set srams {}
foreach macro $macros {
  if {[[$macro getMaster] getName] ne "fakeram_256x128"} { continue }
  # Grid index half * 4 + bank, or half and bank, from the generate indices
  set numbers [regexp -all -inline {\d+} [$macro getName]]
  if {[llength $numbers] == 1} {
    set index [lindex $numbers 0]
    dict set srams [expr {$index / 4}],[expr {$index % 4}] $macro
  } elseif {[llength $numbers] == 2} {
    dict set srams [join $numbers ,] $macro
  } else {
    result 0 sram_names "cannot tell the grid index of [$macro getName]"
  }
}
result [expr {[dict size $srams] == 8}] sram_count "[dict size $srams] grid SRAMs, 8 expected"
proc pin_edge {macro} {
  # x of the signal pins of a placed macro, as "west" or "east" of its box
  set box [$macro getBBox]
  set xs {}
  foreach mterm [[$macro getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} { continue }
    set pin_box [[$macro findITerm [$mterm getName]] getBBox]
    lappend xs [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  }
  set west [expr {[tcl::mathfunc::max {*}$xs] - [$box xMin] < [$box getDX] / 2}]
  set east [expr {[$box xMax] - [tcl::mathfunc::min {*}$xs] < [$box getDX] / 2}]
  return [expr {$west ? "west" : $east ? "east" : "both"}]
}
if {[dict size $srams] == 8} {
  set row_ok 1
  set previous_x -1
  foreach bank {0 1 2 3} {
    set left [dict get $srams 0,$bank]
    set right [dict get $srams 1,$bank]
    set left_box [$left getBBox]
    set right_box [$right getBBox]
    set gap [um [expr {[$right_box xMin] - [$left_box xMax]}]]
    set ok [expr {[$left getOrient] eq "MY" && [$right getOrient] eq "R0"
                  && [pin_edge $left] eq "east" && [pin_edge $right] eq "west"
                  && $gap >= $channel_low && $gap <= $channel_high
                  && [$left_box xMin] > $previous_x}]
    result $ok sram_pair_$bank [format "%s %s pins %s, %s %s pins %s, channel %.2f um" \
      [$left getName] [$left getOrient] [pin_edge $left] \
      [$right getName] [$right getOrient] [pin_edge $right] $gap]
    set previous_x [$right_box xMax]
  }
  foreach sram [dict values $srams] {
    if {[[$sram getBBox] yMax] != [$core yMax]} { set row_ok 0 }
  }
  set west_gap [um [expr {[[[dict get $srams 0,0] getBBox] xMin] - [$core xMin]}]]
  set east_gap [um [expr {[$core xMax] - [[[dict get $srams 1,3] getBBox] xMax]}]]
  result [expr {$row_ok && $west_gap < 0.5 && $east_gap < 0.5}] sram_row \
    [format "all flush with the north core edge: %s; west gap %.2f um, east gap %.2f um" \
      [expr {$row_ok ? "yes" : "no"}] $west_gap $east_gap]

  # Power straps over each SRAM on M5 and M6
  set bare 0
  foreach sram [dict values $srams] {
    set box [$sram getBBox]
    set straps {}
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia]} { continue }
          set layer [[$wire getTechLayer] getName]
          if {$layer ni {M5 M6}} { continue }
          if {[$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin]
              && [$wire yMin] < [$box yMax] && [$wire yMax] > [$box yMin]} {
            dict incr straps $net_name/$layer
          }
        }
      }
    }
    set missing [lmap key {VDD/M5 VSS/M5 VDD/M6 VSS/M6} { expr {[dict exists $straps $key] ? [continue] : $key} }]
    if {[llength $missing]} {
      puts "  [$sram getName] has no straps: $missing"
      incr bare
    }
  }
  result [expr {$bare == 0}] sram_straps "$bare of 8 SRAMs without VDD and VSS straps on both M5 and M6"
}

# Nets through buffers: the cells a net reaches past BUF and INV cells
proc loads_through_buffers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      } else {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}
proc driver_through_buffers {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return [list pin $driver] }
    set net ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { set net [$input getNet] }
    }
    if {$net eq "" || $net eq "NULL"} { return {} }
  }
  return {}
}

# Scan chains: scan_in[k] through SI and QN of each flop to scan_out[k]
set scan_flops [lmap inst $cells { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set other_flops [lmap inst $cells { expr {[regexp {^(DFF|SDFL|DHL|DLL)} [[$inst getMaster] getName]] ? $inst : [continue]} }]
result [expr {[llength $other_flops] == 0}] scan_flops \
  "[llength $scan_flops] scan flops, [llength $other_flops] flops without scan"
set on_chain {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    result 0 chain_$chain "ports scan_in\[$chain\] or scan_out\[$chain\] missing"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set problem ""
  set last ""
  while {$problem eq ""} {
    set next [lmap load [loads_through_buffers $net] {
      lassign $load kind object
      expr {$kind eq "port" ? ([string match scan_out* $object] ? $load : [continue]) :
            [[$object getMTerm] getName] eq "SI" ? $load : [continue]}
    }]
    if {[llength $next] != 1} {
      set problem "[llength $next] scan successors after [expr {$last eq "" ? "the input" : [$last getName]}]"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} { set problem "ends on port $object" }
      break
    }
    set last [$object getInst]
    if {[dict exists $on_chain [$last getName]]} {
      set problem "[$last getName] is on chain [dict get $on_chain [$last getName]] too"
      break
    }
    dict set on_chain [$last getName] $chain
    incr length
    set net [[$last findITerm QN] getNet]
    if {$net eq "NULL"} { set problem "[$last getName]/QN is open"; break }
  }
  if {$problem eq "" && $last ne "" && $::env(SCAN_SYNC_PATTERN) ne ""
      && [string match $::env(SCAN_SYNC_PATTERN) [$last getName]]} {
    set problem "ends on [$last getName], a synchronizer stage"
  }
  lappend lengths $length
  result [expr {$problem eq "" && $length <= $chain_max}] chain_$chain \
    [expr {$problem eq "" ? "$length flops, at most $chain_max" : $problem}]
}
set missing [expr {[llength $scan_flops] - [dict size $on_chain]}]
result [expr {$missing == 0}] chain_cover "[dict size $on_chain] of [llength $scan_flops] scan flops on the chains"
if {[llength $lengths] == $chain_count && [tcl::mathfunc::max {*}$lengths] > 0} {
  set spread [expr {double([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::max {*}$lengths]}]
  result [expr {$spread <= $chain_balance}] chain_balance \
    [format "lengths %s, spread %.1f%%, at most %.0f%%" [join $lengths /] [expr {100 * $spread}] [expr {100 * $chain_balance}]]
}

# Scan enable on every flop and every clock gate's test enable
set off_enable 0
set gates 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set pin SE
  } elseif {[string match ICG* $master]} {
    set pin SE
    incr gates
  } else {
    continue
  }
  set net [[$inst findITerm $pin] getNet]
  set source [expr {$net eq "NULL" ? "open" : [driver_through_buffers $net]}]
  if {$source ne [list port scan_en]} {
    incr off_enable
    if {$off_enable <= 5} { puts "  [$inst getName]/$pin is not driven from scan_en" }
  }
}
result [expr {$off_enable == 0}] scan_enable \
  "$off_enable of [expr {[llength $scan_flops] + $gates}] SE pins not on scan_en"

# Clock gating: flops whose clock comes through an ICG
set gated 0
foreach inst $scan_flops {
  set net [[$inst findITerm CLK] getNet]
  set source [expr {$net eq "NULL" ? "open" : [driver_through_buffers $net]}]
  if {[lindex $source 0] eq "pin" && [string match ICG* [[[[lindex $source 1] getInst] getMaster] getName]]} {
    incr gated
  }
}
set share [expr {[llength $scan_flops] ? double($gated) / [llength $scan_flops] : 0}]
result [expr {$share >= $gated_min}] clock_gating \
  [format "%d of %d flops behind a clock gate (%.1f%%), at least %.0f%%" \
    $gated [llength $scan_flops] [expr {100 * $share}] [expr {100 * $gated_min}]]

# Threshold voltages
set slvt 0
set logic 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} { continue }
  incr logic
  if {[string match *_SL $master]} { incr slvt }
}
set share [expr {$logic ? double($slvt) / $logic : 0}]
result [expr {$share <= $slvt_max}] slvt \
  [format "%d of %d cells SLVT (%.1f%%), at most %.0f%%" $slvt $logic [expr {100 * $share}] [expr {100 * $slvt_max}]]

if {$failures} {
  puts "check_floorplan: $failures failures on $::env(CHECK_ODB)"
  exit 1
}
puts "check_floorplan: all checks pass on $::env(CHECK_ODB)"
