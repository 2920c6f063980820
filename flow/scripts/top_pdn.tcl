# global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# bump array
# Each rail's bumps form a square array at this pitch, and the other rail's
# array is offset by half a pitch in x and y, so bump columns and rows
# alternate between VDD and VSS every half pitch. scripts/top_bumps.py places
# the same array when it writes the sign-off feed points.
set bump_pitch 50.0
set bump_edge 20.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set half_pitch [expr {$bump_pitch / 2}]
set bump_columns [expr {int(($die_width - 2 * $bump_edge) / $half_pitch) + 1}]
set bump_rows [expr {int(($die_height - 2 * $bump_edge) / $half_pitch) + 1}]
set first_column [expr {($die_width - ($bump_columns - 1) * $half_pitch) / 2}]
set first_row [expr {($die_height - ($bump_rows - 1) * $half_pitch) / 2}]

# top grid
# M1 and M2 rails with M5 and M6 straps feed the top's own rows. M7 crosses
# the whole die, partitions included, and carries M8 and M9 down to the M6
# supply pins of the partitions. The M9 straps stay pins, as the landing of
# the bumps in the top's abstract, but stop at the core.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 2.0

# M8 straps alternate every 3.125 um, eight of each net to a bump pitch, so
# that M7 runs at most 3 um to a strap of its net. The nearest strap of a
# pad's own net lies a quarter of the M8 pitch off the pad's centre, which
# puts two of them under every pad.
set m8_pitch 6.25
set m8_offset [expr {fmod($first_row + $half_pitch - $m8_pitch / 4 - $core_y, $m8_pitch)}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing [expr {$m8_pitch / 2 - 1.6}] -pitch $m8_pitch \
  -offset $m8_offset -starts_with POWER

# M9 bands of eight straps under each bump column, VDD under the even
# columns and VSS under the odd, so that every pad covers six straps of its
# own net and none of the other.
set band_straps 8
set band_pitch 2.8
foreach {net parity} {VDD 0 VSS 1} {
  for {set column $parity} {$column < $bump_columns} {incr column 2} {
    set x [expr {$first_column + $column * $half_pitch - ($band_straps - 1) * $band_pitch / 2}]
    add_pdn_stripe -grid top -layer M9 -nets $net -width 1.6 -spacing [expr {$band_pitch - 1.6}] \
      -pitch $band_pitch -offset [expr {$x - $core_x}] -number_of_straps $band_straps
  }
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default via arrays on V6 and V8 break the kit's cut spacing, so the
# cut pitch is set there.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions
# The halo keeps the top's rails and M5 and M6 straps off the partitions' edges.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells pst_partition -halo 0.5
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
