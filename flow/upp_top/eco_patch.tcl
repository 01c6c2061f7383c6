# Functional patch of the routed database: no input port in a clock gate's enable
#
# Two RTL changes take the cp_valid and eg_ready inputs off clock gate enables,
# where their half-cycle input budget met a gate clocked 250 to 310 ps ahead of
# the registers it feeds (runs/upp_top_eco_4.rst):
# - rtl/upp_cp_steer.sv: the pin registers load on ready_q, no longer on
#   accept = cp_valid & ready_q;
# - rtl/upp_eg_merge.sv: the skid loads on take & main_valid_q, no longer on
#   take & ~main_free, where main_free = ~main_valid_q | eg_ready.
# The routed database was built from the netlist before the changes. Synthesis
# of the new RTL gives the same registers and clock gates, with the new enables,
# so the patch rewires each gate's enable logic on the database: the pin copies'
# gate takes the AND's ready_q input, and the AND, whose only load it was, goes;
# each skid gate's AND3 takes main_valid_q in place of main_valid_q & ~eg_ready.
# Sign-off's equiv and rtl checks prove the patched netlist against the new
# synthesis and against the RTL.
#
# A gate whose enable cone holds no input port is left as it is, so on a
# database built from the new netlist the patch changes nothing.
source $::env(TOP_ROOT)/flow/common/clock_gates.tcl
source $::env(TOP_ROOT)/flow/common/netlist_edit.tcl

# The driver of a net through buffers and inverters: {kind name inversions},
# kind port or register. A register's QN counts as one inversion.
proc eco_patch_source {net} {
  set inversions 0
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inversions] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "[$net getName] has no driver." }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [string match SDF* $master] || [string match DFF* $master]} {
      if {[[$driver getMTerm] getName] eq "QN"} { incr inversions }
      return [list register [$inst getName] $inversions]
    }
    if {[is_buffer_inst $inst]} {
    } elseif {[string match INV* $master]} {
      incr inversions
    } else {
      return [list gate [$inst getName] $inversions]
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    set net $input
  }
}

# Input ports in the combinational cone of a net, through any cell but a register
# or a block
proc eco_patch_cone_ports {net} {
  set ports {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { lappend ports [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { continue }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [string match SDF* $master] || [string match DFF* $master] || [is_gate_inst $inst]} { continue }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
  }
  return [lsort -unique $ports]
}

# The clock gate in front of a register, through the tree's buffers
proc eco_patch_register_gate {register_name} {
  set block [ord::get_db_block]
  set register [$block findInst $register_name]
  if {$register eq "NULL"} { error "No register $register_name." }
  set net [[$register findITerm CLK] getNet]
  while 1 {
    set inst [[$net getFirstOutput] getInst]
    if {[is_gate_inst $inst]} { return $inst }
    if {![is_buffer_inst $inst]} { error "[$inst getName] on the clock of $register_name is neither buffer nor gate." }
    set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
  }
}

proc eco_patch_inputs {inst} {
  return [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

# The net of a register's output in its true polarity, from an inverter on QN
proc eco_patch_true_output {register} {
  foreach load [[[$register findITerm QN] getNet] getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
      }
    }
  }
  error "No inverter on [$register getName]/QN."
}

# Returns 1 if the gate's enable was rewired, 0 if its cone holds no input port.
proc eco_patch_pin_copy_gate {register_name ready_register valid_port} {
  set gate [eco_patch_register_gate $register_name]
  set enable [$gate findITerm ENA]
  set enable_net [$enable getNet]
  set ports [eco_patch_cone_ports $enable_net]
  if {![llength $ports]} {
    utl::info FLW 9680 "[$gate getName]/ENA has no input port in its cone."
    return 0
  }
  # The AND of cp_valid with ready_q
  set and [[$enable_net getFirstOutput] getInst]
  if {![string match AND2* [[$and getMaster] getName]]} { error "[$and getName] drives [$gate getName]/ENA." }
  set ready_net NULL
  set valid 0
  foreach iterm [eco_patch_inputs $and] {
    lassign [eco_patch_source [$iterm getNet]] kind name inversions
    if {$kind eq "port" && $name eq $valid_port && $inversions % 2 == 0} {
      set valid 1
    } elseif {$kind eq "register" && [string match $ready_register $name] && $inversions % 2 == 0} {
      set ready_net [$iterm getNet]
    } else {
      error "[$and getName]/[[$iterm getMTerm] getName] comes from $kind $name with $inversions inversions."
    }
  }
  if {!$valid || $ready_net eq "NULL"} { error "[$and getName] is not $valid_port & $ready_register." }
  set loads [lmap iterm [$enable_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1} { error "[$enable_net getName] has [llength $loads] loads." }
  $enable disconnect
  $enable connect $ready_net
  set and_name [$and getName]
  set enable_name [$enable_net getName]
  odb::dbInst_destroy $and
  odb::dbNet_destroy $enable_net
  utl::info FLW 9681 "[$gate getName]/ENA moved from $enable_name to [$ready_net getName]; $and_name removed."
  return 1
}

# Returns 1 if the skid gate's enable was rewired, 0 if its cone holds no input port.
proc eco_patch_skid_gate {merge} {
  set block [ord::get_db_block]
  set gate [eco_patch_register_gate "u_eg_merge$merge.skid_data_q\\\[0\\\]\$_DFF_P_"]
  set enable_net [[$gate findITerm ENA] getNet]
  set ready_port "eg_ready\[$merge\]"
  if {![llength [eco_patch_cone_ports $enable_net]]} {
    utl::info FLW 9682 "[$gate getName]/ENA has no input port in its cone."
    return 0
  }
  # take & ~main_free as AND3(~skid_valid_q, NOR2(~main_valid_q, eg_ready), beat_valid)
  set and [[$enable_net getFirstOutput] getInst]
  if {![string match AND3* [[$and getMaster] getName]]} { error "[$and getName] drives [$gate getName]/ENA." }
  set moved NULL
  foreach iterm [eco_patch_inputs $and] {
    set ports [eco_patch_cone_ports [$iterm getNet]]
    if {![llength $ports]} { continue }
    if {$ports ne [list $ready_port] || $moved ne "NULL"} {
      error "[$and getName]/[[$iterm getMTerm] getName] has ports $ports in its cone."
    }
    set moved $iterm
  }
  lassign [eco_patch_source [$moved getNet]] kind name inversions
  set nor [$block findInst $name]
  if {$kind ne "gate" || ![string match NOR2* [[$nor getMaster] getName]] || $inversions % 2} {
    error "[$and getName]/[[$moved getMTerm] getName] comes from $kind $name with $inversions inversions."
  }
  set valid_register NULL
  set ready 0
  foreach iterm [eco_patch_inputs $nor] {
    lassign [eco_patch_source [$iterm getNet]] kind name inversions
    if {$kind eq "port" && $name eq $ready_port && $inversions % 2 == 0} {
      set ready 1
    } elseif {$kind eq "register" && [string match "u_eg_merge$merge.eg_valid\$*" $name] && $inversions % 2} {
      set valid_register [$block findInst $name]
    } else {
      error "$name/[[$iterm getMTerm] getName] comes from $kind $name with $inversions inversions."
    }
  }
  if {!$ready || $valid_register eq "NULL"} { error "$name is not NOR2(~main_valid_q, $ready_port)." }
  set valid_net [eco_patch_true_output $valid_register]
  set from [$moved getNet]
  set from_name [$from getName]
  $moved disconnect
  $moved connect $valid_net
  remove_dead_net $from
  utl::info FLW 9683 "[$and getName]/[[$moved getMTerm] getName] of [$gate getName]/ENA moved from $from_name to [$valid_net getName]."
  return 1
}
