# Nets of an ECO on a routed database (uses clock_gates.tcl)

# Every signal net's pins, as a dict of net name to a sorted list of {cell pin}
proc eco_net_pins {block} {
  set lists {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    dict set lists [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $lists
}

# The clock nets, from the clock port through buffers and clock gates, and the
# scan enable net, as OpenSTA nets
proc eco_clock_and_scan_nets {block clock_port scan_enable} {
  set nets [get_nets -quiet $scan_enable]
  set queue [list [[$block findBTerm $clock_port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets [sta::find_net [$net getName]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {![is_buffer_inst $inst] && ![is_gate_inst $inst]} { continue }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return $nets
}

# The buffers with a pin on one of kept_nets (OpenSTA nets), by name. Set not to be
# touched with those nets, they keep their masters and the nets their pins. Clock
# gates on those nets are left free: ICG* is in DONT_USE_CELLS, so no repair
# resizes them, and the nets on their clock pins are kept, so the repairs can only
# buffer their ENA and SE inputs. Hold repair must be able to do that, since the
# scan enable tree reaches every gate's SE, and it stops with an error where a
# load that it would buffer is on a cell not to be touched (tests/flow/kept_cells.tcl).
proc eco_kept_buffers {kept_nets} {
  set cells {}
  foreach net $kept_nets {
    foreach iterm [[sta::sta_to_db_net $net] getITerms] {
      set inst [$iterm getInst]
      if {[is_buffer_inst $inst]} { dict set cells [$inst getName] 1 }
    }
  }
  return [dict keys $cells]
}

# The OpenSTA instances of names, a list of database names, one lookup a name.
# get_cells on a list of names leaves out each name that holds an escaped bracket
# (clkbuf_0_u_cp_steer.column_clk\[2\]) with only a warning (STA-0349); here a
# name that is not found stops the stage.
proc eco_get_cells {names} {
  set cells {}
  foreach name $names {
    set cell [sta::find_instance $name]
    if {$cell eq "NULL" || $cell eq ""} { utl::error FLW 9709 "No cell named $name." }
    lappend cells $cell
  }
  return $cells
}

# Gives each named cell (database names) the given free sites on each side for the
# next detailed_placement, so that its pins keep their access.
proc eco_pad_cells {names sites} {
  if {[llength $names]} {
    set_placement_padding -instances [eco_get_cells $names] -left $sites -right $sites
  }
}

# Drops the wires of every signal net whose pins differ from pins_before, or that
# has a pin on a cell in resized, so that the router builds them again. A net in
# kept whose pins differ from kept_pins stops the stage. Returns the count.
proc eco_drop_changed_wires {block pins_before resized kept kept_pins} {
  set resized_cells {}
  foreach name $resized { dict set resized_cells $name 1 }
  set rebuilt 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set name [$net getName]
    set now [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    if {[dict exists $kept $name] && [dict exists $kept_pins $name] && [dict get $kept_pins $name] ne $now} {
      error "$name changed in the repairs."
    }
    set touched 0
    foreach pin $now {
      if {[dict exists $resized_cells [lindex $pin 0]]} { set touched 1 }
    }
    if {!$touched && [dict exists $pins_before $name] && [dict get $pins_before $name] eq $now} { continue }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rebuilt
  }
  return $rebuilt
}

# Locks every placed cell, so that only cells added or resized later move in
# legalisation. Returns the locked cells, to be set PLACED again after it.
proc eco_lock_placed {block} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
