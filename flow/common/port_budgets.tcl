# Port budgets against each stage's own parasitics
#
# The flow SDC puts its port delays against the register nearest the mean clock
# arrival (at_mean_arrival), and write_sdc fixes that register in every stage's SDC.
# The partition's register, chosen on the tree's placement estimates, sat 38 ps
# after the mean at SS and 20 ps before it at FF on the global routes of its third
# run, so the inputs took more hold padding than sign-off asks and then missed
# setup. OpenSTA cannot replace a port delay that has a reference pin, so the
# stage SDCs are written without those delays, and each stage that times the
# ports reads the flow SDC again once its parasitics are in.

# write_sdc for the stage files, without the port delays that name a reference pin
proc write_sdc_without_port_budgets {} {
  if {[info commands ::orfs_write_sdc_stock] ne ""} { return }
  rename ::orfs_write_sdc ::orfs_write_sdc_stock
  proc ::orfs_write_sdc {output_file} {
    ::orfs_write_sdc_stock $output_file
    set file [open $output_file]
    set lines [split [read $file] "\n"]
    close $file
    set kept [lsearch -all -inline -not -regexp $lines {^set_(input|output)_delay .*-reference_pin}]
    set file [open $output_file w]
    puts -nonewline $file [join $kept "\n"]
    close $file
    utl::info FLW 9530 "[expr {[llength $lines] - [llength $kept]}] port delays left out of $output_file."
  }
}

# The flow SDC again, on the parasitics now loaded
proc read_port_budgets {sdc} {
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]
  foreach clock [all_clocks] {
    foreach {name pin} [array get ::clock_arrival::chosen [get_property $clock name],*] {
      utl::info FLW 9531 "Port budgets of [get_property $clock name] count from [get_full_name $pin]."
    }
  }
}
