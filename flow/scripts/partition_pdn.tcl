# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell grid
# M6 straps are the partition's supply pins, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 pairs keep 0.5 um from every macro's pin edge, because a
# pair beside a macro's pin edge left the router no legal access to the
# macro's M4 pins next to their supply rails.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set pin [[$inst findITerm rclk] getBBox]
    set edge [expr {abs([$pin xMin] - [$box xMin]) < abs([$pin xMax] - [$box xMax]) ? [$box xMin] : [$box xMax]}]
    lappend edges [expr {$edge / double($dbu) - $core_west}]
  }
}
set strap_offset ""
for {set step 0} {$step < 20} {incr step} {
  set offset [expr {0.3 + 0.27 * $step}]
  set clear 1
  foreach edge $edges {
    set gap [expr {fmod($edge - $offset + 54.0, 5.4)}]
    if {$gap < 0.312 + 0.5 || $gap > 5.4 - 0.5} {
      set clear 0
    }
  }
  if {$clear} {
    set strap_offset $offset
    break
  }
}
if {$strap_offset eq ""} {
  utl::error FLW 957 "no M5 strap offset clears every macro pin edge by 0.5 um"
}
utl::info FLW 958 "core M5 straps at offset $strap_offset"
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macro grid
# The macros' supply pins are M4 rows across their width, so M5 straps over
# each macro reach them and carry the supply up to the M6 straps.
set macro_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $macro_cells [$master getName]] < 0} {
    lappend macro_cells [$master getName]
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_cells \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
