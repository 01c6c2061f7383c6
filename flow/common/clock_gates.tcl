# Clock gates against the mean clock arrival of a level's registers

set ::buffer_masters {}
proc is_buffer_inst {inst} {
  set name [[$inst getMaster] getName]
  if {![dict exists $::buffer_masters $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    dict set ::buffer_masters $name [expr {$cell ne "" && [get_property $cell is_buffer]}]
  }
  return [dict get $::buffer_masters $name]
}
proc is_gate_inst {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}
proc gate_clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { return $iterm }
  }
  return NULL
}
proc gate_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}
# The registers that a gate clocks through buffers alone
proc gate_registers {inst registers} {
  set found {}
  set queue [list [gate_output_net $inst]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} { continue }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set load [$iterm getInst]
      if {[is_buffer_inst $load]} {
        lappend queue [gate_output_net $load]
      } elseif {[dict exists $registers $iterm]} {
        lappend found [dict get $registers $iterm]
      }
    }
  }
  return $found
}
# The gates above a clock pin, nearest first
proc clock_pin_gates {clock_iterm} {
  set found {}
  set net [$clock_iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { break }
    if {[is_gate_inst $driver]} {
      lappend found [$driver getName]
      set net [[gate_clock_iterm $driver] getNet]
    } elseif {[is_buffer_inst $driver]} {
      set net NULL
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { set net [$iterm getNet] }
      }
    } else {
      break
    }
  }
  return $found
}

# The level's clock gates, each moved along the tree until its registers are on
# average within skew of the mean arrival (see the callers for the reason)
proc centre_clock_gates {register_clocks buffer_master skew rounds prefix} {
  set block [ord::get_db_block]
  set register_pins {}
  foreach pin $register_clocks { dict set register_pins [sta::sta_to_db_pin $pin] $pin }
  set gates {}
  foreach inst [$block getInsts] {
    if {[is_gate_inst $inst]} { lappend gates $inst }
  }
  set gate_moves {}
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set total 0.0
    foreach pin $register_clocks { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
    set mean [expr {$total / [llength $register_clocks]}]

    # Offsets, outermost gates first
    set candidates {}
    foreach inst $gates {
      set pins [gate_registers $inst $register_pins]
      if {![llength $pins]} { continue }
      set sum 0.0
      foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
      set offset [expr {$sum / [llength $pins] - $mean}]
      set ancestors [clock_pin_gates [gate_clock_iterm $inst]]
      lappend candidates [list [llength $ancestors] $inst $offset $pins $ancestors]
    }
    set moving {}
    set early 0
    set late 0
    set index 0
    set undo {}
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate depth inst offset pins ancestors
      set name [$inst getName]
      set direction [expr {[dict exists $gate_moves $name] ? [dict get $gate_moves $name] : ""}]
      set blocked 0
      foreach ancestor $ancestors {
        if {[dict exists $moving $ancestor]} { set blocked 1 }
      }
      if {$blocked} { continue }
      set clock_iterm [gate_clock_iterm $inst]
      if {$offset < -$skew && $direction ne "up"} {
        # insert_buffer with a single load stops with EST-0104 here, so the stage is
        # built in the database.
        lassign [$clock_iterm getAvgXY] found x y
        set stage [odb::dbInst_create $block $buffer_master ${prefix}_delay_${round}_$index]
        $stage setLocation $x $y
        $stage setPlacementStatus PLACED
        set stage_net [odb::dbNet_create $block ${prefix}_${round}_$index]
        $stage_net setSigType CLOCK
        [$stage findITerm A] connect [$clock_iterm getNet]
        $clock_iterm disconnect
        $clock_iterm connect $stage_net
        [$stage findITerm Y] connect $stage_net
        incr index
        incr early
        dict set gate_moves $name down
        dict set moving $name 1
      } elseif {$offset > $skew && $direction ne "down"} {
        set net [$clock_iterm getNet]
        set driver NULL
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![is_buffer_inst $driver]} { continue }
        set parent NULL
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal]} { set parent [$iterm getNet] }
        }
        set parent_driver NULL
        foreach iterm [$parent getITerms] {
          if {[$iterm isOutputSignal]} { set parent_driver [$iterm getInst] }
        }
        if {$parent_driver eq "NULL" || ![is_buffer_inst $parent_driver]} { continue }
        $clock_iterm disconnect
        $clock_iterm connect $parent
        lappend undo [list $clock_iterm $net $pins $offset]
        incr late
        dict set gate_moves $name up
        dict set moving $name 1
      }
    }
    utl::info FLW 9520 [format "Gate round %d: mean arrival %.1f ps; %d gates early, %d late." \
      $round $mean $early $late]
    if {!$early && !$late} { break }
    estimate_parasitics -placement

    # A move up that leaves its registers further from the mean is taken back.
    set restored 0
    foreach entry $undo {
      lassign $entry clock_iterm old_net pins before
      set sum 0.0
      foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
      if {abs($sum / [llength $pins] - $mean) > abs($before)} {
        $clock_iterm disconnect
        $clock_iterm connect $old_net
        incr restored
      }
    }
    if {$restored} {
      utl::info FLW 9521 "Took back $restored of [llength $undo] gate moves that left their registers further from the mean."
    }
  }

  return $gates
}

# Buffers that moves along the tree left without loads, up their chains
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  for {set again 1} {$again} {} {
    set again 0
    foreach inst [$block getInsts] {
      if {![is_buffer_inst $inst]} { continue }
      set output [gate_output_net $inst]
      if {$output eq "NULL" || [llength [$output getBTerms]]} { continue }
      set loads 0
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads} { continue }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set again 1
    }
  }
  return $removed
}

# A gate whose output slew exceeds slew (ps) takes the next size up, to ICGx4.
proc size_clock_gates {gates slew} {
  estimate_parasitics -placement
  set resized 0
  foreach inst $gates {
    set output [get_pins [$inst getName]/GCLK]
    foreach size {ICGx2 ICGx3 ICGx4} {
      if {[get_property $output slew_max_rise] <= $slew} { break }
      regsub {^ICGx[0-9]+} [[$inst getMaster] getName] $size wanted
      replace_cell [$inst getName] [lindex [get_lib_cells */$wanted] 0]
      incr resized
      estimate_parasitics -placement
    }
  }
  return $resized
}
