# CI check of a placed block: unconstrained endpoints, constraints that match
# nothing, illegal macros and unconnected supplies
#
# Environment: CHECK_ODB (database), CHECK_SDC (one SDC file), CHECK_LOGS (the
# flow's log folder, optional), LIB_FILES. Exits 1 on any failure.

set failures 0
proc fail {item message} {
  global failures
  incr failures
  puts "check_place: FAIL $item: $message"
}
proc pass {item message} {
  puts "check_place: pass $item: $message"
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set sdc $::env(CHECK_SDC)

# Constraints that match nothing
# OpenSTA warns about a name that matches nothing, but not about a filter or a
# variable that comes out empty, so the commands that take objects are watched too.
set ::empty_objects {}
proc watch_objects {command rule} {
  rename $command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command RULE $rule] {
    set positional {}
    set after {}
    foreach arg $args {
      if {$after ne ""} {
        if {[llength $arg] == 0} { lappend ::empty_objects "COMMAND $after" }
        set after ""
      } elseif {$arg in {-from -to -through -rise_from -fall_from -rise_to -fall_to -group}} {
        set after $arg
      } elseif {![string match -* $arg]} {
        lappend positional $arg
      }
    }
    if {"RULE" eq "last" && [llength $args] > 0 && [llength [lindex $args end]] == 0} {
      lappend ::empty_objects "COMMAND objects"
    }
    if {"RULE" eq "objects" && [llength $positional] > 1 && [llength [lindex $args end]] == 0} {
      lappend ::empty_objects "COMMAND objects"
    }
    tailcall ::checked_COMMAND {*}$args
  }]
}
foreach command {set_case_analysis set_input_delay set_output_delay set_driving_cell set_load
                 set_disable_timing} {
  watch_objects $command last
}
foreach command {set_timing_derate} {
  watch_objects $command objects
}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups} {
  watch_objects $command exceptions
}

sta::redirect_string_begin
set read_error [catch {read_sdc $sdc} message]
set read_log [sta::redirect_string_end]
puts -nonewline $read_log
if {$read_error} {
  fail sdc "$sdc does not read: $message"
}
set unmatched [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $read_log]
foreach line $unmatched {
  fail sdc "$sdc: $line"
}
foreach item $::empty_objects {
  fail sdc "$sdc: $item match nothing"
}
if {!$read_error && [llength $unmatched] == 0 && [llength $::empty_objects] == 0} {
  pass sdc "$sdc reads with every name matched"
}

# Unconstrained endpoints and ports
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
  -no_clock -multiple_clock -loops -generated_clocks
set setup_log [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^Warning: .*$} $setup_log]
foreach line $warnings {
  fail constrained "$sdc: [string trim $line]"
}
if {[llength $warnings] == 0} {
  pass constrained "$sdc: check_setup is clean"
} else {
  puts $setup_log
}

# Macros
set before $failures
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macros "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  set grid [expr {max([[ord::get_db_tech] getManufacturingGrid], 1)}]
  if {$x % $grid || $y % $grid} {
    fail macros "$name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail macros "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
sta::redirect_string_begin
set placement_error [catch {check_placement -verbose} message]
set placement_log [sta::redirect_string_end]
if {$placement_error} {
  fail placement "check_placement: $message"
}
if {$failures == $before} {
  pass macros "[llength $macros] macros fixed inside the core, on the grid, apart, and placement is legal"
}

# Supplies
foreach type {POWER GROUND} {
  set nets [lmap net [$block getNets] { expr {[$net getSigType] eq $type ? $net : [continue]} }]
  if {[llength $nets] == 0} {
    fail supply "no $type net"
  }
  foreach net $nets {
    if {[llength [$net getBTerms]] == 0} {
      fail supply "[$net getName] has no pin"
    }
    if {[catch {check_power_grid -net [$net getName]} message]} {
      fail supply "check_power_grid [$net getName]: $message"
    }
  }
}
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 10} {
        fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open > 10} {
  fail supply "[expr {$open - 10}] more supply pins are open"
}
if {$open == 0} {
  pass supply "every supply pin is on its net"
}

# The flow's own logs
if {[info exists ::env(CHECK_LOGS)] && $::env(CHECK_LOGS) ne ""} {
  set logs [glob -nocomplain -directory $::env(CHECK_LOGS) *.log]
  if {[llength $logs] == 0} {
    fail logs "no logs in $::env(CHECK_LOGS)"
  }
  foreach log $logs {
    set file [open $log]
    set text [read $file]
    close $file
    foreach line [regexp -all -inline -line {^\[(?:ERROR [A-Z]+-\d+|WARNING STA-03\d\d)\].*$} $text] {
      fail logs "[file tail $log]: $line"
    }
  }
}

if {$failures} {
  puts "check_place: $failures failures on $::env(CHECK_ODB) with $sdc"
  exit 1
}
puts "check_place: all checks pass on $::env(CHECK_ODB) with $sdc"
