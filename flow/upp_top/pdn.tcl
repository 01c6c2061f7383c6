# Top power grid: rails in the channels, M7 straps onto the partitions' M6 pins, M8 and M9 under the bumps
source [file join [file dirname [info script]] geometry.tcl]
set geometry [top_geometry]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Stripe offsets count from the core's corner and give the first (VDD) stripe's centre line
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
proc top_offset {centre pitch} {
  return [format %.3f [expr {$centre - floor($centre / $pitch) * $pitch}]]
}

# Channel rails
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 pairs repeat with the columns, so every gap and both side margins hold one
set m7_width $::env(TOP_M7_STRAP_WIDTH)
set m7_spacing $::env(TOP_M7_STRAP_SPACING)
lassign [top_m7_straps $geometry] m7_pitch m7_centre
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -starts_with POWER \
  -pitch [format %.3f $m7_pitch] \
  -offset [top_offset [expr {$m7_centre - ($m7_width + $m7_spacing) / 2 - $core_x}] $m7_pitch]

# M8 and M9 straps alternate every sixteenth of a bump pitch, VDD a quarter stripe pitch
# below (or west of) each bump row (column), so two straps of each net pass under every
# bump. These layers set most of the top's drop: halving their resistance took it from
# 3.2% to 2.2%, and halving M7's from 3.2% to 3.0%. Straps of 2.0 um are the kit's
# widest, and at eight pairs a bump pitch they stand 1.125 um apart, above the 1.0 um
# that the kit asks between wide M8 or M9 shapes. The vias onto them are arrays of
# several cuts, as the kit asks of wires wider than 1.805 um.
set upper_width $::env(TOP_UPPER_STRAP_WIDTH)
set upper_pitch [expr {double($::env(TOP_BUMP_PITCH_UM)) / $::env(TOP_UPPER_STRAPS_PER_BUMP)}]
set upper_spacing [expr {$upper_pitch / 2 - $upper_width}]
lassign [lindex [top_bumps $geometry] 0] net bump_x bump_y
add_pdn_stripe -grid top -layer M8 -width $upper_width -spacing $upper_spacing -starts_with POWER \
  -pitch $upper_pitch -offset [top_offset [expr {$bump_y - $upper_pitch / 4 - $core_y}] $upper_pitch]
add_pdn_stripe -grid top -layer M9 -width $upper_width -spacing $upper_spacing -starts_with POWER \
  -pitch $upper_pitch -offset [top_offset [expr {$bump_x - $upper_pitch / 4 - $core_x}] $upper_pitch]

# V6 cuts stand 34 nm apart by default where the rule asks 45, and V8 need a wider pitch
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 pins meet the M7 straps
define_pdn_grid -macro -cells upp_part -name partition -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
