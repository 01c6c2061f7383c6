# Layout targets that sign-off does not judge, on a level's final database
#
# Environment: CHECK_ODB, CHECK_LEVEL (part or top), CHECK_LIBS (the SS Liberty
# files). Skew at the port registers is sign-off's own clock check and is not
# repeated here.

set failures 0
proc result {ok item message} {
  global failures
  if {$ok} {
    puts "check_layout: pass $item: $message"
  } else {
    incr failures
    puts "check_layout: FAIL $item: $message"
  }
}

# An item that cannot be computed fails.
proc measure {item body} {
  if {[catch {uplevel 1 $body} message]} {
    result 0 $item "cannot be computed: [lindex [split $message \n] 0]"
  }
}

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "(no database)"}]
proc finish {} {
  global failures database
  if {$failures} {
    puts "check_layout: $failures items failed on $database"
    exit 1
  }
  puts "check_layout: all items pass on $database"
  exit 0
}

# Inputs
foreach name {CHECK_ODB CHECK_LEVEL CHECK_LIBS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    result 0 inputs "$name is not set"
    finish
  }
}
set level $::env(CHECK_LEVEL)
if {$level ni {part top}} {
  result 0 inputs "CHECK_LEVEL is '$level', not part or top"
  finish
}
foreach path [list $::env(CHECK_ODB) {*}$::env(CHECK_LIBS)] {
  if {![file readable $path]} {
    result 0 inputs "$path cannot be read"
    finish
  }
}
if {[catch {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_db $::env(CHECK_ODB)
} message]} {
  result 0 inputs "reading failed: $message"
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  result 0 inputs "$::env(CHECK_ODB) holds no block"
  finish
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc um2 {value} { return [expr {double($value) / $::dbu / $::dbu}] }
puts "check_layout: [$block getName] ($level) from $::env(CHECK_ODB)"

# Instances by kind
set cells {}
set macros {}
set excluded {fill 0 decap 0 tap 0 other 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match DECAP* $name]} {
    dict incr excluded decap
  } elseif {$type eq "CORE_SPACER" || [string match FILLER* $name]} {
    dict incr excluded fill
  } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT
                       ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT} || [string match TAPCELL* $name]} {
    dict incr excluded tap
  } elseif {[$master isCore]} {
    lappend cells $inst
  } else {
    dict incr excluded other
  }
}
set taps [dict get $excluded tap]
puts "check_layout: [llength $cells] standard cells, [llength $macros] macros;\
  left out: [dict get $excluded fill] fill, [dict get $excluded decap] decap, $taps taps and endcaps,\
  [dict get $excluded other] other"

# SLVT share, judged by count as the requirements state it
set slvt_max 32.0
measure slvt {
  set count 0
  set slvt 0
  set area 0.0
  set slvt_area 0.0
  set unknown {}
  foreach inst $cells {
    set master [$inst getMaster]
    set name [$master getName]
    set cell_area [um2 [expr {wide([$master getWidth]) * [$master getHeight]}]]
    incr count
    set area [expr {$area + $cell_area}]
    if {[string match *_SL $name]} {
      incr slvt
      set slvt_area [expr {$slvt_area + $cell_area}]
    } elseif {![string match *_R $name] && ![string match *_L $name]} {
      lappend unknown $name
    }
  }
  if {$count == 0} {
    result 0 slvt "no standard cells in the database"
  } elseif {[llength $unknown]} {
    result 0 slvt "[llength $unknown] cells of no known threshold voltage, such as [lindex $unknown 0]"
  } else {
    set share [expr {100.0 * $slvt / $count}]
    result [expr {$share <= $slvt_max}] slvt [format "%.1f%% of cells (%d of %d), %.1f%% of cell area (%.0f of %.0f um2) (limit %.0f%% of cells)" \
      $share $slvt $count [expr {100.0 * $slvt_area / $area}] $slvt_area $area $slvt_max]
  }
}

# Flops behind clock gates
# A register's clock is traced back past buffers and inverters, as Liberty's
# functions tell them, to the first other driver. The kit's integrated clock
# gates are the ICG cells.
set gated_min 90.0
set repeaters {}
set sources {}
proc clock_source {net} {
  global sources repeaters
  set start $net
  for {set depth 0} {$depth < 200} {incr depth} {
    if {[dict exists $sources [$net getId]]} {
      set found [dict get $sources [$net getId]]
      break
    }
    set found ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set found [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$found ne ""} { break }
    if {$driver eq ""} {
      set found [list open [$net getName]]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set found [list gate [$inst getName]]
      break
    }
    if {![dict exists $repeaters $master]} {
      set found [list other "[$inst getName] ($master)"]
      break
    }
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set net [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
    if {$net eq "NULL"} {
      set found [list open "[$inst getName] input"]
      break
    }
  }
  if {$found eq ""} {
    error "clock trace from [$start getName] runs over 200 stages"
  }
  dict set sources [$start getId] $found
  return $found
}

measure clock_gating {
  foreach lib_cell [get_lib_cells */*] {
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      dict set repeaters [get_name $lib_cell] 1
    }
  }
  if {[dict size $repeaters] == 0} {
    error "no buffers or inverters in CHECK_LIBS"
  }

  set tally {gate 0 port 0 other 0 open 0}
  set gates {}
  set examples {}
  set registers 0
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "register pin [get_full_name $pin] is not in the database"
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { continue }
    incr registers
    set net [$iterm getNet]
    set source [expr {$net eq "NULL" ? [list open [get_full_name $pin]] : [clock_source $net]}]
    lassign $source kind object
    dict incr tally $kind
    if {$kind eq "gate"} {
      dict set gates $object 1
    } elseif {[llength $examples] < 3 && $kind ne "port"} {
      lappend examples "[$inst getName] from $object"
    }
  }
  if {$registers == 0} {
    result 0 clock_gating "no registers among the standard cells"
  } else {
    set share [expr {100.0 * [dict get $tally gate] / $registers}]
    set detail [format "%d from the clock port, %d from other cells, %d open" \
      [dict get $tally port] [dict get $tally other] [dict get $tally open]]
    if {[llength $examples]} {
      append detail ", such as [join $examples {, }]"
    }
    result [expr {$share >= $gated_min}] clock_gating [format "%.1f%% of registers (%d of %d) behind %d clock gates; %s (limit at least %.0f%%)" \
      $share [dict get $tally gate] $registers [dict size $gates] $detail $gated_min]
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Partition outline and utilization
# Utilization counts standard cells, taps and macros over the core, as the
# specification defines it (Physical plan, Partition). The requirements give
# 53% without a tolerance, so the floorplan check's final-stage band of one
# point either side is used here too.
set utilization_target 53.0
set utilization_band 1.0
set aspect_target 2.0
set aspect_band 0.01
if {$level eq "part"} {
  measure utilization {
    set cell_area 0.0
    foreach inst $cells {
      set master [$inst getMaster]
      set cell_area [expr {$cell_area + [um2 [expr {wide([$master getWidth]) * [$master getHeight]}]]}]
    }
    set tap_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [um2 [expr {wide([$master getWidth]) * [$master getHeight]}]]
      if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
      } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
      }
    }
    set core_area [um2 [expr {wide([$core dx]) * [$core dy]}]]
    if {$core_area <= 0 || $cell_area <= 0} {
      result 0 utilization "core area [format %.0f $core_area] um2, cell area [format %.0f $cell_area] um2"
    } else {
      set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
      result [expr {abs($utilization - $utilization_target) <= $utilization_band}] utilization \
        [format "%.2f%% (cells %.0f, taps %.0f, %d macros %.0f, over the core %.0f um2) (limit %.0f%% +- %.0f)" \
          $utilization $cell_area $tap_area [llength $macros] $macro_area $core_area \
          $utilization_target $utilization_band]
    }
  }

  measure aspect {
    if {[$die dy] <= 0 || [$core dy] <= 0} {
      error "empty die or core"
    }
    set aspect [expr {double([$die dx]) / [$die dy]}]
    result [expr {abs($aspect - $aspect_target) <= $aspect_band * $aspect_target}] aspect \
      [format "die %.3f x %.3f um, %.3f:1 (core %.3f:1) (limit %.1f:1 +- %.0f%%)" \
        [um [$die dx]] [um [$die dy]] $aspect [expr {double([$core dx]) / [$core dy]}] \
        $aspect_target [expr {100 * $aspect_band}]]
  }
}

# Channels around the partitions
# Every gap from a partition's edge to the next partition that faces it, or
# else to the die edge, is a channel. The die edge lies outside the core edge,
# so its gap is the wider one and is the one judged.
set channel_max 12.0
if {$level eq "top"} {
  measure channels {
    if {[llength $macros] == 0} {
      error "no partition instances in the database"
    }
    set boxes [lmap inst $macros {
      set box [$inst getBBox]
      list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set between {}
    set edges {}
    foreach first $boxes {
      lassign $first name x0 y0 x1 y1
      foreach side {west east south north} {
        set nearest ""
        set gap ""
        foreach second $boxes {
          lassign $second other u0 v0 u1 v1
          if {$other eq $name} { continue }
          set across [expr {$side in {west east} ? ($v0 < $y1 && $v1 > $y0) : ($u0 < $x1 && $u1 > $x0)}]
          if {!$across} { continue }
          set distance [dict get [dict create west [expr {$x0 - $u1}] east [expr {$u0 - $x1}] \
                                    south [expr {$y0 - $v1}] north [expr {$v0 - $y1}]] $side]
          if {$distance < 0} { continue }
          if {$gap eq "" || $distance < $gap} {
            set gap $distance
            set nearest $other
          }
        }
        if {$nearest ne ""} {
          dict set between [join [lsort [list $name $nearest]] -] [um $gap]
        } else {
          set die_gap [dict get [dict create west [expr {$x0 - [$die xMin]}] east [expr {[$die xMax] - $x1}] \
                                   south [expr {$y0 - [$die yMin]}] north [expr {[$die yMax] - $y1}]] $side]
          set core_gap [dict get [dict create west [expr {$x0 - [$core xMin]}] east [expr {[$core xMax] - $x1}] \
                                    south [expr {$y0 - [$core yMin]}] north [expr {[$core yMax] - $y1}]] $side]
          dict set edges "$name $side" [list [um $die_gap] [um $core_gap]]
        }
      }
    }
    if {[llength $macros] > 1 && [dict size $between] == 0} {
      error "no two partitions face each other"
    }
    set widest 0.0
    set widest_name ""
    dict for {pair width} $between {
      if {$width > $widest} {
        set widest $width
        set widest_name $pair
      }
    }
    set widths [lsort -unique -real [dict values $between]]
    result [expr {$widest <= $channel_max + 1e-6}] channels_between \
      [format "%d channels, widest %.3f um (%s), widths %s um (limit %.0f um)" \
        [dict size $between] $widest $widest_name [join [lmap width $widths { format %.3f $width }] {, }] $channel_max]

    set widest 0.0
    set widest_name ""
    set core_widest 0.0
    dict for {edge widths} $edges {
      lassign $widths die_width core_width
      if {$die_width < 0 || $core_width < 0} {
        error "$edge lies outside the die or the core"
      }
      set core_widest [expr {max($core_widest, $core_width)}]
      if {$die_width > $widest} {
        set widest $die_width
        set widest_name $edge
      }
    }
    result [expr {[dict size $edges] > 0 && $widest <= $channel_max + 1e-6}] channels_edge \
      [format "%d edge channels, widest %.3f um to the die edge (%s), %.3f um at most to the core edge (limit %.0f um)" \
        [dict size $edges] $widest $widest_name $core_widest $channel_max]
  }
}

finish
