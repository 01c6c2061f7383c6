# upp_part before the clock tree: clock wire estimate and SRAM clock pins

# Clock wires
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M6
# at about 19 ohm/um, which M5 stands for.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# SRAM clock pins
# The tree builder gives macros a tree of their own, balanced apart from the
# registers around them. The SRAMs leave the clock net here and join the register
# tree once it is built.
set ::sram_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![get_property [get_lib_cells -of_objects $cell] is_memory]} { continue }
  set iterm [sta::sta_to_db_pin $pin]
  lappend ::sram_clock_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}
utl::info FLW 9501 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock net."
