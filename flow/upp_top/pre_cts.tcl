# Before the clock tree: clock wire estimate and the partitions off the clock net

# The platform estimates clock wires at 51 ohm/um. The tree runs on M4 to M6 at
# about 19 ohm/um, which M5 stands for.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Partition clock pins
# The tree builder puts the partitions on one macro tree with the clock gates and
# balances them all to one arrival, so the gated registers came 210 ps ahead of the
# ungated ones and 6,044 hold checks failed. The partitions leave the clock net here
# and join the built tree where its arrival is their insertion delay ahead of the
# spine registers.
set ::top_partition_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "upp_part"} {
    set iterm [$inst findITerm clk]
    lappend ::top_partition_clocks $iterm
    $iterm disconnect
  }
}
utl::info FLW 190 "[llength $::top_partition_clocks] partition clock pins off the clock net"
