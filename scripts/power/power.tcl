# Power of one level at SS from a workload's activity, in a fresh OpenSTA session
#
# POWER_LIBS, POWER_ODB, POWER_SDC, POWER_VCD, POWER_SCOPE, POWER_OUT; POWER_SPEF when
# the database has extracted parasitics, else wires are estimated from placement.
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)

# Parasitics
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "power: parasitics from $::env(POWER_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "power: parasitics estimated from placement"
}

# Activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation > $::env(POWER_OUT).annotation
set pins 0
foreach pin [get_pins -hierarchical *] {
  incr pins
}
puts "power: pins $pins"

report_power -digits 6 -format json > $::env(POWER_OUT).json
report_power -digits 4 > $::env(POWER_OUT).txt

# SRAM chip enables, for the specification's estimate of their power
foreach sram [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
  set pin [get_pins -of_objects $sram -filter "name == ce_in"]
  puts "power: sram [get_full_name $sram] [get_property $pin activity]"
}

# Gated clocks, whose activity must come from the run and not from the SDC clock
set gates 0
set running 0
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == GCLK"] {
  lassign [get_property $pin activity] density duty origin
  incr gates
  if {$origin eq "vcd" && $density > 0} {
    incr running
  }
}
puts "power: gated_clocks $gates running $running"
