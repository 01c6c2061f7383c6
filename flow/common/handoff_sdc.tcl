# Hand-off SDC of one mode, with the register that its port budgets count from named

proc fail {message} {
  puts "handoff_sdc: FAIL $::env(VIEW_SDC): $message"
  exit 1
}

# Every view corner at once
# at_mean_arrival then takes the register whose rising clock arrival lies nearest
# the registers' mean at all corners together, the largest distance over the
# corners being the least. Sign-off reads one corner a session and takes the
# register nearest that corner's mean, so the log gives, for each corner, how far
# the view's reference arrives from that register, late and early.
file delete $::env(VIEW_OUT)
set corners $::env(VIEW_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(VIEW_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEW_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEW_SPEF)
}

# Mode SDC, read as sign-off reads it
set mode_sdc $::env(VIEW_SDC)
set ::clock_tree_built 1
if {[catch {uplevel #0 [list source $mode_sdc]} message]} {
  fail "reading it: $message"
}
set stream [open $mode_sdc]
set text [read $stream]
close $stream

# 1 where the clock reaches the net from its source through no buffer or inverter
proc bare_clock {net} {
  set name [get_full_name $net]
  if {[info exists ::bare_nets($name)]} {
    return $::bare_nets($name)
  }
  set bare 1
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers]} {
    set cell [get_cells -of_objects [lindex $drivers 0]]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set bare 0
    } else {
      set clock_inputs [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock == 1"]
      if {[llength $clock_inputs]} {
        set bare [bare_clock [get_nets -of_objects [lindex $clock_inputs 0]]]
      }
    }
  }
  set ::bare_nets($name) $bare
  return $bare
}

# Reference register of each clock
# Before the clock tree the registers take the clock from the port directly or
# through clock gates alone, and their arrivals are wire delays, so nothing is
# written.
set references {}
foreach {call clock} [regexp -all -inline {\[at_mean_arrival\s+([^]\s]+)\s*\]} $text] {
  if {[dict exists $references $clock]} continue
  set register_pins [all_registers -clock_pins -clock [get_clocks $clock]]
  if {![llength $register_pins]} {
    fail "$clock reaches no register"
  }
  set bare 0
  foreach pin $register_pins {
    incr bare [bare_clock [get_nets -of_objects $pin]]
  }
  if {$bare} {
    fail "$clock has no clock tree: $bare of its [llength $register_pins] registers get it through no buffer"
  }

  set chosen [lsort -unique [lmap {key pin} [array get ::clock_arrival::chosen $clock,*] {get_full_name $pin}]]
  if {[llength $chosen] != 1} {
    fail "at_mean_arrival $clock gave [llength $chosen] reference pins ([join $chosen {, }]), where one is needed"
  }
  set name [lindex $chosen 0]
  set pin [get_pins -quiet $name]
  if {[regexp {[\s{}"]} $name] || [llength $pin] != 1 || [get_full_name $pin] ne $name} {
    fail "the reference pin $name of $clock cannot be named back by get_pins"
  }
  dict set references $clock $name

  lassign [::clock_arrival::measure $clock] -> pins means
  set rising {}
  dict for {register times} $pins {
    set arrivals [::clock_arrival::at_vertex [lindex [$register vertices] 0] rise 1]
    if {[dict exists $arrivals $clock]} {
      dict set rising [get_full_name $register] [dict get $arrivals $clock]
    }
  }
  dict for {corner mean} $means {
    set alone [lindex [lsort -real -index 0 [lmap {register times} $rising {
      list [expr {abs([dict get $times $corner] - $mean)}] $register
    }]] 0 1]
    set offsets {}
    foreach side {max min} {
      set edges {}
      foreach register [list $name $alone] {
        set vertex [lindex [[get_pins $register] vertices] 0]
        lappend edges [dict get [::clock_arrival::edges $vertex rise $side] [list $clock $corner rise]]
      }
      lappend offsets [sta::time_sta_ui [expr {[lindex $edges 0] - [lindex $edges 1]}]]
    }
    puts [format "handoff_sdc: %s at %s: registers' mean arrival %.2f ps, reference %+.2f ps from it; against %s, nearest at this corner alone, %+.2f ps late and %+.2f ps early" \
      $clock $corner [sta::time_sta_ui $mean] [sta::time_sta_ui [expr {[dict get $rising $name $corner] - $mean}]] \
      $alone {*}$offsets]
  }
}
if {![dict size $references]} {
  fail "no port budget calls at_mean_arrival"
}

# The SDC with its references written out
# The library's source line goes, 'set VARIABLE [at_mean_arrival CLOCK]' names the
# reference pin instead, and every '{*}$VARIABLE' becomes '-clock CLOCK
# -reference_pin $VARIABLE', so the port budgets need no Tcl beyond set.
set lines {}
set variables {}
foreach line [split [string trimright $text "\n"] "\n"] {
  if {[regexp {^\s*source\s+(\S+)\s*$} $line -> library]} {
    if {$library ne "/opt/signoff/sdc.tcl"} {
      fail "it sources $library, which the hand-off view would need too"
    }
    continue
  }
  if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+([^]\s]+)\s*\]\s*$} $line -> indent variable clock]} {
    dict set variables $variable $clock
    lappend lines "${indent}# Port budgets count from the register nearest the mean arrival of $clock at every corner"
    lappend lines "${indent}set $variable \[get_pins {[dict get $references $clock]}\]"
    continue
  }
  dict for {variable clock} $variables {
    regsub -all "\\{\\*\\}\\\$$variable\\M" $line "-clock $clock -reference_pin \$$variable" line
  }
  while {[regexp {\{\*\}\[at_mean_arrival\s+([^]\s]+)\s*\]} $line call clock]} {
    set line [string map [list $call "-clock $clock -reference_pin \[get_pins {[dict get $references $clock]}\]"] $line]
  }
  lappend lines $line
}
set lines [linsert $lines 1 "# Written by flow/common/handoff_sdc.tcl from $mode_sdc on the final layout"]
set output [join $lines "\n"]
foreach word {at_mean_arrival mean_clock_arrival clock_arrival /opt/signoff clock_tree_built \{*\}} {
  if {[string first $word $output] >= 0} {
    fail "'$word' is left in the hand-off view"
  }
}

set stream [open $::env(VIEW_OUT).new w]
puts $stream $output
close $stream
file rename -force $::env(VIEW_OUT).new $::env(VIEW_OUT)
puts "handoff_sdc: wrote $::env(VIEW_OUT)"
