# Supply pins of the top: the M9 strap pieces under each bump of the pin's net
source [file join [file dirname [info script]] geometry.tcl]

proc top_bump_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer M9]
  set count 0
  foreach feed [top_bump_feeds [top_geometry]] {
    lassign $feed net x0 y0 x1 y1
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create [$block findNet $net] $net]
      $bterm setIoType INOUT
      $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $pin setPlacementStatus FIRM
    incr count
  }
  utl::info FLW 172 "$count bump pins on M9"
}
