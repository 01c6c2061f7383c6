# Netlist edits shared by the scan hooks

# Drops a net that drives nothing, with the tie or buffer that drove it.
proc remove_dead_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return }
  }
  if {[llength [$net getBTerms]] > 0} { return }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} { continue }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_dead_net $input }
  }
}
