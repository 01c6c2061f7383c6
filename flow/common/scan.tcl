# Scan insertion by odb: flop swap after the floorplan, stitching after global placement

source [file join [file dirname [info script]] netlist_edit.tcl]

# Swaps each DFFHQN for the SDFH of its size and Vt (both have only QN, so the
# function is kept) and puts SE on the scan enable port. SI stays open until the
# chains are stitched. Clock gates whose SE synthesis tied low join the scan
# enable too.
proc scan_swap_flops {scan_enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findBTerm $scan_enable_port]
  if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
    utl::error FLW 9201 "Scan enable port $scan_enable_port is missing or has no net."
  }
  set scan_enable_net [$scan_enable getNet]

  # Flops
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} { continue }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      utl::error FLW 9202 "No scan flop SDFHx${size}_ASAP7_75t_$vt for [$inst getName]."
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable_net
    incr swapped
  }

  # A flop that no swap covers would stay off the chains.
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
      utl::error FLW 9203 "[$inst getName] ($master_name) has no scan equivalent."
    }
  }

  # Clock-gate test enables
  set joined 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable_net} { continue }
    if {$net ne "NULL"} {
      set tied 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        utl::error FLW 9204 "[$inst getName]/SE is driven by neither a tie nor $scan_enable_port."
      }
      $test_enable disconnect
      remove_dead_net $net
    }
    $test_enable connect $scan_enable_net
    incr joined
  }

  utl::info FLW 9205 "Swapped $swapped flops to scan flops; joined $joined clock-gate test enables to $scan_enable_port."
}

# A buffer at a port's pin, between the port's net and the given inner net.
proc scan_port_buffer {bterm name inner_net buffer_master} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set box [$bterm getBBox]
  set die [$block getDieArea]
  set x [expr {min(max([$box xMin], [$die xMin] + 2000), [$die xMax] - 2000)}]
  set y [expr {min(max([$box yMin], [$die yMin] + 2000), [$die yMax] - 2000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect [$bterm getNet]
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm Y] connect [$bterm getNet]
    [$buffer findITerm A] connect $inner_net
  }
}

# Stitches the placed scan flops whose master matches flop_pattern into chains
# first .. first+count-1 between ports scan_in[k] and scan_out[k]. With -layout
# stripes the flops are cut into groups of nearly equal size by x, so each chain
# covers a vertical stripe, and inside it runs along rows of 5.4 um from south to
# north, alternating east and west. With -layout bands the groups are cut by y,
# so each chain covers a horizontal band; it runs along the band's rows from north
# to south and ends at the east end of its southern row, which puts every chain's
# end near scan ports on the east end of the south edge. SDFH has only QN, so a
# chain inverts at every flop. Each port gets a buffer at its pin, and whatever
# held an unused scan_out is removed.
proc scan_stitch_chains {args} {
  set options [dict merge {
    -first 0 -scan_in scan_in -scan_out scan_out -flops SDFH* -max_flops 800
    -sync_pattern "" -buffer BUFx4_ASAP7_75t_L -row_um 5.4 -layout stripes
  } $args]
  if {![dict exists $options -count]} {
    utl::error FLW 9399 "scan_stitch_chains needs -count."
  }
  dict with options {}
  set count ${-count}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster ${-buffer}]
  if {$buffer_master eq "NULL"} {
    utl::error FLW 9400 "Buffer ${-buffer} not found."
  }

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match ${-flops} [[$inst getMaster] getName]]} { continue }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      utl::error FLW 9401 "[$inst getName] is already on a chain."
    }
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
  set total [llength $flops]
  if {$total < $count} {
    utl::error FLW 9402 "Only $total scan flops for $count chains."
  }
  if {${-layout} ni {stripes bands}} {
    utl::error FLW 9417 "scan_stitch_chains: -layout is stripes or bands, not ${-layout}."
  }
  set bands [expr {${-layout} eq "bands"}]
  set flops [lsort -integer -index [expr {$bands ? 1 : 0}] $flops]

  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set chain [expr {${-first} + $index}]
    set end [expr {($index + 1) * $total / $count}]
    set group [lrange $flops $start [expr {$end - 1}]]
    set start $end
    if {[llength $group] > ${-max_flops}} {
      utl::warn FLW 9403 "Chain $chain holds [llength $group] flops, above ${-max_flops}."
    }

    # Rows of the stripe, alternating direction
    set rows {}
    foreach flop $group {
      dict lappend rows [expr {[lindex $flop 1] / round(${-row_um} * $dbu)}] $flop
    }
    set order {}
    set row_keys [lsort -integer [dict keys $rows]]
    if {$bands} {
      # North to south, the last row eastward
      set row_keys [lreverse $row_keys]
      set east [expr {[llength $row_keys] % 2}]
    } else {
      set east 1
    }
    foreach row $row_keys {
      set members [lsort -integer -index 0 [dict get $rows $row]]
      if {!$east} { set members [lreverse $members] }
      lappend order {*}[lmap flop $members { lindex $flop 2 }]
      set east [expr {!$east}]
    }

    # A chain must not end on the first stage of a synchronizer.
    if {${-sync_pattern} ne "" && [string match ${-sync_pattern} [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }

    set scan_in [$block findBTerm "${-scan_in}\[$chain\]"]
    set scan_out [$block findBTerm "${-scan_out}\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 9404 "Ports ${-scan_in}\[$chain\] and ${-scan_out}\[$chain\] must exist in the RTL."
    }

    set previous [odb::dbNet_create $block scan_in_${chain}_chain]
    scan_port_buffer $scan_in scan_in_${chain}_buffer $previous $buffer_master
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan]
        $output connect $previous
      }
    }

    set old_net [$scan_out getNet]
    $scan_out connect [odb::dbNet_create $block scan_out_${chain}_port]
    if {$old_net ne "NULL"} { remove_dead_net $old_net }
    scan_port_buffer $scan_out scan_out_${chain}_buffer $previous $buffer_master

    utl::info FLW 9405 "Chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]."
  }
}

# Orders each of the given chains again once the clock tree is built, keeping
# every flop on its chain. The flops of a chain are grouped by the clock net on
# their pins (a leaf of the tree), the groups run from the latest mean clock
# arrival to the earliest, and inside a group the chain runs by row and x.
# Each shift step then launches no earlier than it captures, except for the
# spread inside a leaf, so the scan-in pins need little hold repair. Buffers
# left without loads by the change are removed.
# chains: list of chain numbers; scan_in and scan_out: port base names.
proc scan_restitch_by_clock {chains {scan_in scan_in} {scan_out scan_out} {flop_pattern SDFH*}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Predecessor of each scan flop: the flop or port buffer behind its SI pin,
  # through any buffers that repair put on the way.
  set next {}
  foreach inst [$block getInsts] {
    if {![string match $flop_pattern [[$inst getMaster] getName]]} { continue }
    set from [scan_driver_through_buffers [[$inst findITerm SI] getNet]]
    if {$from eq ""} { utl::error FLW 9410 "[$inst getName]/SI has no driver." }
    if {[dict exists $next [$from getName]]} {
      utl::error FLW 9411 "[$from getName] drives two scan inputs."
    }
    dict set next [$from getName] $inst
  }

  set restitched 0
  foreach chain $chains {
    set in_buffer [$block findInst ${scan_in}_${chain}_buffer]
    set out_buffer [$block findInst ${scan_out}_${chain}_buffer]
    if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
      utl::error FLW 9412 "Chain $chain has no port buffers."
    }
    set flops {}
    set at [$in_buffer getName]
    while {[dict exists $next $at]} {
      set inst [dict get $next $at]
      lappend flops $inst
      set at [$inst getName]
      if {[llength $flops] > 100000} { utl::error FLW 9413 "Chain $chain does not end." }
    }
    set last [scan_driver_through_buffers [[$out_buffer findITerm A] getNet]]
    if {$last eq "" || [$last getName] ne [[lindex $flops end] getName]} {
      utl::error FLW 9414 "Chain $chain does not end at its scan_out buffer."
    }

    # Groups by clock net, latest first
    set groups {}
    foreach inst $flops {
      set clock_pin [get_pins [$inst getName]/CLK]
      set arrival [get_property $clock_pin arrival_max_rise]
      lassign [$inst getLocation] x y
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $arrival $x $y $inst]
    }
    set ranked {}
    dict for {net members} $groups {
      set total 0.0
      foreach member $members { set total [expr {$total + [lindex $member 0]}] }
      lappend ranked [list [expr {$total / [llength $members]}] $members]
    }
    set order {}
    foreach group [lsort -real -decreasing -index 0 $ranked] {
      set members [lsort -integer -index 1 [lindex $group 1]]
      set members [lsort -integer -index 2 $members]
      lappend order {*}[lmap member $members { lindex $member 3 }]
    }

    # Stitch again in the new order
    set previous [[$in_buffer findITerm Y] getNet]
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set a [$out_buffer findITerm A]
    $a disconnect
    $a connect $previous
    utl::info FLW 9415 "Chain $chain: [llength $order] flops in [dict size $groups] clock groups, latest first."
    incr restitched
  }

  # Buffers whose outputs lost every load
  set removed 0
  for {set again 1} {$again} {} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} { continue }
      set y [$inst findITerm Y]
      set net [$y getNet]
      if {$net eq "NULL"} { continue }
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set input_net [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 0 && [llength [$input_net getBTerms]] == 0} {
          odb::dbNet_destroy $input_net
        }
        incr removed
        set again 1
      }
    }
  }
  utl::info FLW 9416 "Restitched $restitched chains by clock arrival; removed $removed buffers left without loads."
}

# The instance that drives a net, looking through buffers; "" when none.
proc scan_driver_through_buffers {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] || [string match scan_*_buffer [$driver getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
