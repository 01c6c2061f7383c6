# scan_en against the flow's bound at every SE pin, one level and one corner a session
set level $::env(SCAN_ENABLE_LEVEL)
set corner $::env(SCAN_ENABLE_CORNER)
set tag "scan_enable_timing: $level $corner"

proc fail {message} {
  puts "$::tag FAIL $message"
  exit 1
}

set inputs [list $::env(SCAN_ENABLE_SDC) $::env(SCAN_ENABLE_PART_V) $::env(SCAN_ENABLE_PART_SPEF) {*}$::env(SCAN_ENABLE_LIBS)]
if {$corner ni {SS TT FF}} {
  fail "corner is $corner, not SS, TT or FF"
}
switch $level {
  part {}
  top { lappend inputs $::env(SCAN_ENABLE_TOP_V) $::env(SCAN_ENABLE_TOP_SPEF) }
  default { fail "level is $level, not part or top" }
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# Libraries, netlists and parasitics
foreach lib $::env(SCAN_ENABLE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SCAN_ENABLE_PART_V)
if {$level eq "part"} {
  link_design upp_part
  read_spef $::env(SCAN_ENABLE_PART_SPEF)
} else {
  read_verilog $::env(SCAN_ENABLE_TOP_V)
  link_design upp_top
  set parts [lsort [lmap cell [get_cells -filter "ref_name == upp_part" *] {get_full_name $cell}]]
  if {$parts ne [lmap index {0 1 2 3 4 5 6 7} {string cat u_part $index}]} {
    fail "upp_part copies are {$parts}, not u_part0 to u_part7"
  }
  read_spef $::env(SCAN_ENABLE_TOP_SPEF)
  foreach part $parts {
    read_spef -path $part $::env(SCAN_ENABLE_PART_SPEF)
  }
}

# Constraints
# The flow's SDC counts the input delay of scan_en from the register nearest the
# mean clock arrival. The flow and sign-off leave macros out of that mean (the
# SRAMs in the partition, the partitions at the top), which at_mean_arrival would
# count in this read, so the SDC gets the reference below instead.
proc level_reference {clock} {
  set_propagated_clock [get_clocks $clock]
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[string match u_part*/* [get_full_name $pin]] || [string match fakeram* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late] && abs($early) < 1e9 && abs($late) < 1e9} {
      lappend arrivals [list [expr {($early + $late) / 2}] $pin]
    }
  }
  if {![llength $arrivals]} {
    fail "no clock arrival at a register for the reference of the input delays"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
  set ranked [lmap entry $arrivals {
    list [expr {abs([lindex $entry 0] - $mean)}] [get_full_name [lindex $entry 1]] [lindex $entry 1]
  }]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name pin
  puts [format "%s input delays count from %s (mean arrival %.1f ps over %d registers)" $::tag $name $mean \
    [llength $arrivals]]
  return [list -clock $clock -reference_pin $pin]
}
set stream [open $::env(SCAN_ENABLE_SDC)]
set text [read $stream]
close $stream
if {![regsub -all {\[at_mean_arrival ([^]]+)\]} $text {[level_reference \1]} text]} {
  fail "no at_mean_arrival in $::env(SCAN_ENABLE_SDC)"
}
set sdc $::env(SCAN_ENABLE_REPORT).sdc
set stream [open $sdc w]
puts -nonewline $stream $text
close $stream
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[regexp {set_max_delay\s+(\S+)\s+-from\s+\[get_ports scan_en\]} $text -> bound]} {
  puts "$tag bound: set_max_delay $bound from scan_en in $::env(SCAN_ENABLE_SDC)"
}

# SE pins of the scan flops and clock gates
proc side {name} {
  expr {[string match u_part*/* $name] ? "part" : "top"}
}
set source [get_ports -quiet scan_en]
if {$source eq ""} {
  fail "no scan_en port"
}
array set cells {}
foreach kind {flop gate} pattern {SDFH* ICG*} {
  set cells($kind) [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"]
  foreach pin [get_pins -quiet -of_objects $cells($kind) -filter "name == SE"] {
    set kinds([get_full_name $pin]) $kind
  }
}
if {![llength $cells(flop)]} {
  fail "no scan flops"
}
set plain {}
foreach cell [all_registers -cells -edge_triggered] {
  if {![string match SDFH* [get_property $cell ref_name]] && ![string match fakeram* [get_property $cell ref_name]]} {
    lappend plain [get_full_name $cell]
  }
}

# Extracted wires on the scan_en and clock trees
# A clock net without wires moves the capture latency and the input delay's
# reference as surely as a tree net moves the arrival, so both trees are held to it.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    dict set unannotated $name 1
  } elseif {[regexp {^(Found \d+ .*unannotated|  \S+$|\s*$)} $line]} {
    continue
  } else {
    fail "unparsed annotation line: $line"
  }
}
set drivers 0
set bare {}
foreach pin [get_fanout -from $source -flat] {
  if {[$pin is_driver]} {
    incr drivers
    if {[dict exists $unannotated [get_full_name $pin]]} {
      lappend bare [get_full_name $pin]
    }
  }
}

# Worst path to every endpoint that scan_en reaches
set reached [get_fanout -from $source -flat -endpoints_only]
set ends [find_timing_paths -from $source -path_delay max -group_path_count [expr {[llength $reached] + 1}] \
  -endpoint_path_count 1]
foreach end $ends {
  set name [get_full_name [$end pin]]
  set slack($name) [sta::time_sta_ui [$end slack]]
  set bounded($name) [$end is_path_delay]
}

# Unannotated drivers in the clock network, known once the paths are found
# A tree's dummy loads drive no wire, so a driver without a load is left out.
foreach name [dict keys $unannotated] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {$pin eq "" || ![sta::is_clock $pin]} {
    continue
  }
  set net [$pin net]
  if {$net ne "NULL" && [llength [get_pins -of_objects $net]] > 1} {
    lappend bare $name
  }
}
set bare [lsort -unique $bare]

# Counts and slack by kind and side
foreach kind {flop gate other} {
  foreach side {top part} {
    set count($kind,$side) 0
    set worst($kind,$side) ""
  }
}
set unbounded {}
set misses {}
foreach pin $reached {
  set name [get_full_name $pin]
  set kind [expr {[info exists kinds($name)] ? $kinds($name) : "other"}]
  set side [side $name]
  incr count($kind,$side)
  if {![info exists slack($name)] || !$bounded($name)} {
    lappend unbounded $name
    continue
  }
  if {$worst($kind,$side) eq "" || $slack($name) < [lindex $worst($kind,$side) 0]} {
    set worst($kind,$side) [list $slack($name) $name]
  }
  if {$slack($name) < 0} {
    lappend misses [list $slack($name) $name]
  }
}

set labels [expr {$level eq "part" ? {top partition} : {top top part "inside partitions"}}]
foreach {side label} $labels {
  set figures {}
  foreach kind {flop gate other} noun {"scan flops" "clock gates" "other endpoints"} {
    if {$worst($kind,$side) eq ""} {
      lappend figures [format "%d %s" $count($kind,$side) $noun]
    } else {
      lappend figures [format "%d %s worst %+.1f ps (%s)" $count($kind,$side) $noun {*}$worst($kind,$side)]
    }
  }
  puts "$tag $label: [join $figures {, }]"
}
set total_flops [expr {$count(flop,top) + $count(flop,part)}]
set total_gates [expr {$count(gate,top) + $count(gate,part)}]
puts [format "%s reached %d of %d scan flops and %d of %d clock gates; %d scan_en tree drivers; %d drivers on the clock and scan_en trees without extracted wires" \
  $tag $total_flops [llength $cells(flop)] $total_gates [llength $cells(gate)] $drivers [llength $bare]]
if {$level eq "top"} {
  puts [format "%s the top's own tree ends at %d pins: %d scan flops, %d clock gates and the %d partitions' scan_en" \
    $tag [expr {$count(flop,top) + $count(gate,top) + [llength $parts]}] $count(flop,top) $count(gate,top) [llength $parts]]
}

set report [open $::env(SCAN_ENABLE_REPORT) w]
puts $report "# 10 worst endpoints from scan_en (ps)"
foreach entry [lrange [lsort -real -index 0 [lmap end $ends {
  list [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]
}]] 0 9] {
  puts $report [format "%9.1f  %s" {*}$entry]
}
close $report
if {[llength $ends]} {
  set worst_end [lindex [lsort -real -index 0 [lmap end $ends {list [$end slack] $end}]] 0 1]
  report_checks -path_delay max -from $source -to [$worst_end pin] -fields {slew capacitance} \
    -format full_clock_expanded >> $::env(SCAN_ENABLE_REPORT)
}

# Verdict
set problems {}
if {[llength $plain]} {
  lappend problems "[llength $plain] flops are not scan flops ([join [lrange $plain 0 4] {, }])"
}
if {$total_flops != [llength $cells(flop)]} {
  lappend problems [format "scan_en reaches %d of %d scan flops' SE" $total_flops [llength $cells(flop)]]
}
if {$total_gates != [llength $cells(gate)]} {
  lappend problems [format "scan_en reaches %d of %d clock gates' SE" $total_gates [llength $cells(gate)]]
}
if {[llength $bare]} {
  lappend problems "[llength $bare] drivers on the clock and scan_en trees without extracted wires ([join [lrange $bare 0 4] {, }])"
}
if {[llength $unbounded]} {
  lappend problems "no max delay from scan_en at [llength $unbounded] endpoints ([join [lrange $unbounded 0 4] {, }])"
}
if {[llength $misses]} {
  set sorted [lsort -real -index 0 $misses]
  lappend problems [format "bound missed at %d endpoints, worst %.1f ps at %s" [llength $misses] {*}[lindex $sorted 0]]
}
foreach problem $problems {
  puts "$tag FAIL $problem"
}
if {[llength $problems]} {
  exit 1
}
puts "$tag PASS"
