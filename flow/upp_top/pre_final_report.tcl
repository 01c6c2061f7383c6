# M8 and M9 carry power only and have no resistance in the platform, which stops the
# final report's drop analysis (PSM-0021); these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Verilog has one name space for a module's wires and its cells, so a net named
# like an instance (the clock feeds' and the scan enable tree's nets take their
# driver's name) gets the suffix _net before the netlist is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new ${name}_net
    while {[$block findNet $new] ne "NULL"} {
      append new _
    }
    $net rename $new
    incr renamed
  }
}
utl::info FLW 9620 "$renamed nets renamed apart from instances of the same name."
