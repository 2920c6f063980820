set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# pins on the west and east edges are horizontal, on the north and south vertical
set side_layer M4
set end_layer M5

proc place_column {names layer x y_top pitch} {
  set y $y_top
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
}

proc place_row {names layer y x_right pitch} {
  set x $x_right
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x - $pitch}]
  }
}

# tag-pipe ports on the outer (west) edge
# Pipe p sits in the quarter of its bank pair, the even pipe in the upper half.
# Each pipe's pins are found in the block, every bus in eight equal slices,
# and a tag-pipe port that the order below lacks stops the floorplan.
set pipes 8
set tag_order {upd_valid upd_ready upd_data flush_valid flush_ready flush_empty flush_data}
set widths {}
foreach bterm [$block getBTerms] {
  if {[regexp {^((?:upd|flush)_[a-z]+)\[(\d+)\]$} [$bterm getName] -> base bit]} {
    if {$base ni $tag_order} {
      utl::error FLW 906 "tag-pipe port [$bterm getName] has no place in the pin order"
    }
    dict incr widths $base
  }
}
foreach base $tag_order {
  if {![dict exists $widths $base] || [dict get $widths $base] % $pipes != 0} {
    utl::error FLW 907 "tag-pipe port $base is missing or not $pipes pipes wide"
  }
}

set half_quarter [expr {$height / 8.0}]
for {set pipe 0} {$pipe < $pipes} {incr pipe} {
  set names {}
  foreach base $tag_order {
    set per_pipe [expr {[dict get $widths $base] / $pipes}]
    for {set bit 0} {$bit < $per_pipe} {incr bit} {
      lappend names "$base\[[expr {$per_pipe * $pipe + $bit}]\]"
    }
  }
  set pitch [expr {$half_quarter / ([llength $names] + 1)}]
  set y_top [expr {$height - $pipe * $half_quarter - $pitch}]
  place_column $names $side_layer 0 $y_top $pitch
}

# spine, clock, reset and scan on the inner (east) edge, about mid-height
set names {scan_en scan_in spine_walk rst_n clk}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend names "spine_drops\[$bit\]"
}
lappend names scan_out
set pitch 1.0
set y_top [expr {$height / 2.0 + 4 * $pitch}]
place_column $names $side_layer $width $y_top $pitch

# hop words near the inner corner, bit for bit at the same x on both edges
set hop_in {}
set hop_out {}
for {set bit 31} {$bit >= 0} {incr bit -1} {
  lappend hop_in "hop_in\[$bit\]"
  lappend hop_out "hop_out\[$bit\]"
}
set pitch 0.48
set x_right [expr {$width - 2.0}]
place_row $hop_in $end_layer $height $x_right $pitch
place_row $hop_out $end_layer 0 $x_right $pitch
