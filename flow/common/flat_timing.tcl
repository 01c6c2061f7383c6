# Flat timing of upp_top with its eight upp_part copies, one corner and one mode a session
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set tag "flat_timing: $corner $mode"
set top_spef $::env(FLAT_TOP_SPEF)

proc fail {message} {
  puts "$::tag FAIL $message"
  exit 1
}

set inputs [list $::env(FLAT_PART_V) $::env(FLAT_PART_SPEF) $::env(FLAT_TOP_V) $::env(FLAT_SDC) $::env(FLAT_MODE_SDC) \
  {*}$::env(FLAT_LIBS)]
if {$top_spef ne "none"} {
  lappend inputs $top_spef
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# Libraries and netlists
# The standard cells go first, so that the session's units are theirs (ps, fF).
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PART_V)
read_verilog $::env(FLAT_TOP_V)
link_design upp_top

set parts [lsort [lmap cell [get_cells -filter "ref_name == upp_part" *] {get_full_name $cell}]]
if {$parts ne [lmap index {0 1 2 3 4 5 6 7} {string cat u_part $index}]} {
  fail "upp_part copies are {$parts}, not u_part0 to u_part7"
}

# Parasitics
if {$top_spef eq "none"} {
  puts "$tag note: top wires not annotated (FLAT_TOP_SPEF=none, a trial only)"
} else {
  read_spef $top_spef
}
foreach part $parts {
  read_spef -path $part $::env(FLAT_PART_SPEF)
}

# Every loaded driver must be annotated, except on the top's own nets in a trial. A
# driver with no load (a tree's dummy load cell, a dangling buffer) has no wire to
# annotate, and one whose net crosses a partition's edge counts as a boundary net.
proc side {name} {
  expr {[string match u_part*/* $name] ? "part" : "top"}
}
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 1
  }
  set net [$pin net]
  expr {$net ne "NULL" && [llength [get_pins -of_objects $net]] > 1}
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set stream [open $::env(FLAT_REPORT).annotation w]
puts $stream $annotation
close $stream
array set missing {part 0 boundary 0 top 0 unloaded 0}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "whole" : "partial"}]
  } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
    incr missing([expr {[loaded $name] ? [side $name] : "unloaded"}])
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
    set sides($driver) [side $driver]
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> load]} {
    if {[side $load] ne [side $driver]} {
      set sides($driver) boundary
    }
  } elseif {[string trim $line] ne ""} {
    fail "unparsed annotation line: $line"
  }
}
foreach driver [array names sides] {
  incr missing($sides($driver))
}
set drivers [llength [get_pins -hierarchical -filter "direction == output" *]]
set counted [expr {$missing(part) + ($top_spef eq "none" ? 0 : $missing(boundary) + $missing(top))}]
set share [expr {100.0 * $counted / max($drivers, 1)}]
puts [format "%s annotation: %d drivers, unannotated %d in partitions, %d on boundary nets, %d at the top, %d without load (%.3f%% counted)" \
  $tag $drivers $missing(part) $missing(boundary) $missing(top) $missing(unloaded) $share]
if {$drivers == 0 || $share > $::env(FLAT_UNANNOTATED_PCT)} {
  fail [format "%.3f%% of drivers unannotated, above %s%%" $share $::env(FLAT_UNANNOTATED_PCT)]
}

# Constraints
# The mean clock arrival of the SDC's port budgets is taken with the clocks propagated.
# Sign-off times the top with the partitions as views, so the register whose clock
# arrival is nearest the mean, from which its port budgets count, is one of the
# top's. Read flat, the mode SDC's at_mean_arrival also counts the partitions'
# registers (a mean of 947.9 ps against 807.3 ps for the top's at SS in
# runs/flat_timing_4.rst), which moves every port budget. With FLAT_REFERENCE = top
# the budgets count from the top register nearest the top registers' mean, as
# sign-off's; with flat, from at_mean_arrival over every register.
proc flat_top_reference {clock} {
  set_propagated_clock [get_clocks $clock]
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[side [get_full_name $pin]] ne "top"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
      lappend arrivals [list $arrival [get_full_name $pin] $pin]
    }
  }
  if {![llength $arrivals]} {
    fail "no clock arrival at a top register for the port budgets' reference"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
  set best [lindex [lsort -real -index 0 [lmap entry $arrivals {
    list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1] [lindex $entry 2]
  }]] 0]
  puts [format "%s port budgets count from %s (%.1f ps; top registers' mean %.1f ps)" $::tag \
    [lindex $best 1] [expr {$mean + [lindex $best 0]}] $mean]
  return [list -clock $clock -reference_pin [lindex $best 2]]
}
switch $::env(FLAT_REFERENCE) {
  top {
    set stream [open $::env(FLAT_MODE_SDC)]
    set text [read $stream]
    close $stream
    if {![regsub -all {\[at_mean_arrival ([^]]+)\]} $text {[flat_top_reference \1]} text]} {
      fail "no at_mean_arrival in $::env(FLAT_MODE_SDC)"
    }
    set ::env(FLAT_MODE_SDC) $::env(FLAT_REPORT).mode.sdc
    set stream [open $::env(FLAT_MODE_SDC) w]
    puts -nonewline $stream $text
    close $stream
  }
  flat {}
  default { fail "FLAT_REFERENCE is $::env(FLAT_REFERENCE), not top or flat" }
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Clock arrival at the registers, late and rising
foreach side {part top} {
  set arrivals($side) {}
}
foreach pin [sta::all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
    lappend arrivals([side [get_full_name $pin]]) $arrival
  }
}
set entries {}
foreach part $parts {
  foreach pin [get_pins -of_objects [get_nets $part/clk]] {
    if {[string match $part/*/* [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
      lappend entries [get_property $pin arrival_max_rise]
    }
  }
}
foreach {label values} [list "top registers" $arrivals(top) "partition clock entries" $entries \
  "partition registers" $arrivals(part)] {
  if {![llength $values]} {
    fail "no clock arrival at the $label"
  }
  puts [format "%s clock arrival at %s: min %.1f mean %.1f max %.1f (%d pins)" $tag $label \
    [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values] [llength $values]]
}

# Slack at every endpoint
foreach check {setup hold} {
  foreach side {part top} {
    set worst($check,$side) 0
    set total($check,$side) 0
    set count($check,$side) 0
    set slacks($check,$side) {}
  }
}
foreach pin [sta::endpoints] {
  set side [side [get_full_name $pin]]
  foreach {check property} {setup slack_max hold slack_min} {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) > 1e9} continue
    lappend slacks($check,$side) [list $slack $pin]
    if {$slack < 0} {
      set worst($check,$side) [expr {min($worst($check,$side), $slack)}]
      set total($check,$side) [expr {$total($check,$side) + $slack}]
      incr count($check,$side)
    }
  }
}

set summary $tag
set report [open $::env(FLAT_REPORT) w]
foreach {check delay} {setup max hold min} {
  append summary [format " %s WNS %.1f TNS %.1f count %d" $check \
    [expr {min($worst($check,part), $worst($check,top))}] \
    [expr {$total($check,part) + $total($check,top)}] [expr {$count($check,part) + $count($check,top)}]]
  foreach side {part top} {
    puts [format "%s %s %s WNS %.1f TNS %.1f count %d" $tag $check $side $worst($check,$side) \
      $total($check,$side) $count($check,$side)]
    puts $report "# $check, 5 worst endpoints ([expr {$side eq "part" ? "inside partitions" : "top"}], ps)"
    foreach entry [lrange [lsort -real -index 0 $slacks($check,$side)] 0 4] {
      puts $report [format "%9.1f  %s" [lindex $entry 0] [get_full_name [lindex $entry 1]]]
      lappend worst_pins($check) [lindex $entry 1]
    }
    puts $report ""
  }
}
close $report
foreach {check delay} {setup max hold min} {
  foreach pin $worst_pins($check) {
    report_checks -path_delay $delay -to $pin -fields {slew capacitance} -format full_clock_expanded \
      >> $::env(FLAT_REPORT)
  }
}
puts "$summary (ps)"

# Verdict
set problems {}
foreach check {setup hold} {
  if {![llength $slacks($check,part)] && ![llength $slacks($check,top)]} {
    lappend problems "no endpoint has a $check slack"
  } elseif {$count($check,part) + $count($check,top)} {
    lappend problems [format "%s WNS %.1f ps TNS %.1f ps on %d endpoints (%d inside partitions, %d at the top)" $check \
      [expr {min($worst($check,part), $worst($check,top))}] [expr {$total($check,part) + $total($check,top)}] \
      [expr {$count($check,part) + $count($check,top)}] $count($check,part) $count($check,top)]
  }
}
foreach problem $problems {
  puts "$tag FAIL $problem"
}
if {[llength $problems]} {
  exit 1
}
puts "$tag PASS"
