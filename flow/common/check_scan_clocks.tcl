# Every scan flop's clock pin must see the shift clock in shift mode. A case value
# on the clock gates' test enables would stop it, and sign-off would then leave
# the gated flops' scan paths untimed.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lib [split [string trim [expr {[info exists ::env(ADDITIONAL_LIBS)] ? $::env(ADDITIONAL_LIBS) : ""}]]] {
  if {$lib ne ""} {
    read_liberty $lib
  }
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)

set clock_name $::env(CHECK_CLOCK)
set flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
if {[llength $flops] == 0} {
  puts "check_scan_clocks: FAIL no scan flops in $::env(CHECK_ODB)"
  exit 1
}

set missing 0
foreach flop $flops {
  set pin [get_pins -of_objects $flop -filter "name == CLK"]
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  # The clock network can reach a pin that no clock edge is timed to, so the
  # arrival must be finite too.
  set arrival [get_property $pin arrival_max_rise]
  if {$clock_name ni $names || ![string is double -strict $arrival] || $arrival < -1e9} {
    incr missing
    if {$missing <= 10} {
      puts "check_scan_clocks: no timed $clock_name edge at [get_full_name $pin]"
    }
  }
}

if {$missing > 0} {
  puts "check_scan_clocks: FAIL $missing of [llength $flops] scan flops have no $clock_name"
  exit 1
}
puts "check_scan_clocks: PASS all [llength $flops] scan flops see $clock_name"
