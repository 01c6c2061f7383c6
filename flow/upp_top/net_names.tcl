# Nets named like an instance
# The top's feed and tree scripts and the ECO's clock re-feeds name a net after
# the buffer that drives it. Verilog has one name space for a module's wires and
# its cells, and OpenSTA leaves such a net without parasitics when it reads a SPEF
# that names it: on v6 the ECO timed the partitions' clock feeds on placement
# estimates in place of their extracted wires, and read hold at the partitions'
# data pins 27 ps better than sign-off did on the routed result
# (runs/upp_top_eco_3.rst). Each such net gets the suffix _net; the result depends
# only on the database, so the extraction and the ECO, each from the routed
# database, name the same nets alike. Returns the count.
proc rename_nets_apart {} {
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
  return $renamed
}
