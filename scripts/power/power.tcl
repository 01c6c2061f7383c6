# Power of one level at SS from one workload's activity, run by scripts/power/power_report.py

# Standard cells only. The SRAM stays a block without Liberty, so its power is left
# to the specification's estimate and OpenSTA takes its outputs' activity from the
# run; with its Liberty read, OpenSTA ignores the activity given for them.
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)

# Parasitics, extracted when there are some, else estimated from placement
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "power: parasitics from $::env(POWER_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "power: parasitics estimated from placement"
}

# Activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $::env(POWER_OUT).annotation

# Every pin on a net must have its activity from the run. OpenSTA gives the pins of
# the ungated clock tree the SDC clock's activity instead, which is the same. A pin
# alone on its net, such as the output of a clock tree dummy load, needs none.
set open 0
set clock_pins 0
set missing {}
foreach pin [get_pins -hierarchical *] {
  set origin [lindex [get_property $pin activity] 2]
  if {$origin eq "saif"} {
    continue
  }
  if {$origin eq "clock"} {
    incr clock_pins
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || ([llength [get_pins -of_objects $net]] < 2
                     && [llength [get_ports -quiet -of_objects $net]] == 0)} {
    incr open
  } else {
    lappend missing [get_full_name $pin]
  }
}
puts "power: pins_without_net $open"
puts "power: clock_tree_pins $clock_pins"
puts "power: unannotated [llength $missing] [lrange $missing 0 4]"

report_power -digits 6 -format json > $::env(POWER_OUT).json
report_power -digits 4 > $::env(POWER_OUT).txt

# SRAM chip enables, for the specification's estimate of their power
foreach sram [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
  set pin [get_pins -of_objects $sram -filter "name == ce_in"]
  puts "power: sram [get_full_name $sram] [get_property $pin activity]"
}

# Clock gates running in the window
set gates 0
set running 0
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == GCLK"] {
  lassign [get_property $pin activity] density duty origin
  incr gates
  if {$origin eq "saif" && $density > 0} {
    incr running
  }
}
puts "power: gated_clocks $gates running $running"
