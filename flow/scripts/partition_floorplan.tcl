set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# cell and macro area
# Every flop is counted at the area of its scan twin, because the swap
# follows this step and the outline must hold the scan netlist.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set name [$master getName]
  if {[regsub {^DFFHQN(x[0-9]+)_} $name {SDFH\1_} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {[llength $macros] != 16} {
  utl::error FLW 901 "expected 16 macros, found [llength $macros]"
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set macro_area [expr {16 * $macro_width * $macro_height}]

# outline
set utilization $::env(PARTITION_UTILIZATION)
set aspect $::env(PARTITION_ASPECT)
set outer_strip $::env(PARTITION_OUTER_STRIP)
set channel $::env(PARTITION_CHANNEL)
set inner_strip $::env(PARTITION_INNER_STRIP)
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {sqrt($core_area / $aspect)}]
# Back-to-back macros keep a gap of eight sites (0.432 um, a multiple of
# every track pitch, so the moved pins stay on their tracks). Rounded to the
# site alone, their blockages stood 10 nm apart and broke metal spacing.
set back_gap [expr {8 * $site_width}]
set band_width [expr {4 * $macro_width + 2 * $channel + $back_gap}]
set least_width [expr {$outer_strip + $band_width + $inner_strip}]
# The top is floorplanned around this outline, so a frozen core width wins
# over the one that the netlist's area gives.
if {[info exists ::env(PARTITION_CORE_WIDTH)]} {
  set width $::env(PARTITION_CORE_WIDTH)
}
if {$width < $least_width} {
  set width $least_width
}
set height [expr {$aspect * $width}]
set least_height [expr {4 * ($macro_height + 2 * $halo_y + 2 * $row_height)}]
if {$height < $least_height} {
  set height $least_height
}
set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
set rows [expr {4 * int(ceil($height / $row_height / 4.0))}]
set height [expr {$rows * $row_height}]

utl::info FLW 902 [format "cells %.1f um2, macros %.1f um2, outline %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]

# The core stands a few rows inside the die, so that the rails of its
# outer rows stay inside the abstract.
set margin $::env(PARTITION_MARGIN)
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set m5_tracks [$block findTrackGrid [[$db getTech] findLayer M5]]
set m5_xs [$m5_tracks getGridX]
set m5_offset [expr {[lindex $m5_xs 0] / double($dbu)}]
set m5_pitch [expr {([lindex $m5_xs 1] - [lindex $m5_xs 0]) / double($dbu)}]

# macro band
# Each pair of banks owns a quarter of the height, north to south. Across
# a quarter the macros stand MY, channel, R0, MY, channel, R0, so that a
# bank's two macros face their own channel with their pins, and the next
# bank's macros stand back to back with them.
proc macro_key {inst} {
  set numbers [regexp -all -inline {[0-9]+} [$inst getName]]
  if {[llength $numbers] < 2} {
    utl::error FLW 903 "macro [$inst getName] names no bank and no macro index"
  }
  return [list [lindex $numbers 0] [lindex $numbers end]]
}

set placed {}
foreach inst $macros {
  lassign [macro_key $inst] bank index
  if {$bank > 7 || $index > 1 || [dict exists $placed "$bank $index"]} {
    utl::error FLW 904 "macro [$inst getName] does not fit bank $bank macro $index"
  }
  dict set placed "$bank $index" 1

  set quarter [expr {$bank / 2}]
  set quarter_height [expr {$height / 4.0}]
  set y [expr {$height - ($quarter + 1) * $quarter_height + ($quarter_height - $macro_height) / 2.0}]
  set y [expr {$margin + round($y / $row_height) * $row_height}]

  set column [expr {2 * ($bank % 2) + $index}]
  set x [expr {$outer_strip + $column * $macro_width + ($bank % 2 + $index) * $channel + ($bank % 2) * $back_gap}]
  set x [expr {$margin + round($x / $site_width) * $site_width}]
  set orientation [expr {$index == 0 ? "MY" : "R0"}]

  # The pins are 24 nm stubs at the macro's edge, in line with its M4 supply
  # rails. Columns with an M5 track 18 to 20 nm inside the edge routed clean
  # in every run, one with tracks 12 nm outside and 36 nm inside kept shorts
  # at a few pins, and tracks 6 to 12 nm inside gave thousands of violations.
  # Each macro therefore moves by whole sites, away from its back-to-back
  # neighbour, until a track stands 18 nm inside its pin edge.
  set away [expr {$column == 1 ? -1 : 1}]
  set aligned 0
  for {set step 0} {$step <= 8} {incr step} {
    set shift [expr {$away * $step * $site_width}]
    set access [expr {$index == 0 ? $x + $shift + $macro_width - 0.018 : $x + $shift + 0.018}]
    set phase [expr {fmod($access - $m5_offset + 1000 * $m5_pitch, $m5_pitch)}]
    if {min($phase, $m5_pitch - $phase) <= 0.0045} {
      set x [expr {$x + $shift}]
      set aligned 1
      break
    }
  }
  if {!$aligned} {
    utl::error FLW 905 "no site within eight of [$inst getName] puts an M5 track 18 nm inside its pin edge"
  }

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
