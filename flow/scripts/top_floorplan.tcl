set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# partitions by master
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pst_partition"} continue
  if {![regexp {u_part(\d+)$} [$inst getName] -> index]} {
    error "partition [$inst getName] has no index in its name"
  }
  dict set partitions $index $inst
}
if {[lsort -integer [dict keys $partitions]] ne {0 1 2 3 4 5 6 7}} {
  error "expected partitions u_part0 to u_part7, found [dict keys $partitions]"
}
set master [[dict get $partitions 0] getMaster]
set part_width [expr {[$master getWidth] / double($dbu)}]
set part_height [expr {[$master getHeight] / double($dbu)}]

# row grid
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# die from the partition
# The west and east strips take the tag-pipe port buffers, the spine runs
# between the columns, and the end margins take the spine's port buffers and
# the hop wiring to the first and last partition of each column.
set margin $::env(CORE_MARGIN)
set strip [snap_up $::env(TOP_EDGE_STRIP) $site_width]
set spine [snap_up $::env(TOP_SPINE) $site_width]
set channel [snap_up $::env(TOP_CHANNEL) $row_height]
set end_margin [snap_up $::env(TOP_END_MARGIN) $row_height]
if {$channel > 12.0} {
  error "row channel of $channel um is over 12 um"
}
if {$strip - $::env(MACRO_ROWS_HALO_X) < 14.0} {
  error "edge strip leaves rows of less than 14 um, which get no well taps"
}
set core_width [snap_up [expr {2 * $strip + 2 * $part_width + $spine}] $site_width]
set core_height [snap_up [expr {2 * $end_margin + 4 * $part_height + 3 * $channel}] $row_height]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site [$site getName]
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
source $::env(MAKE_TRACKS)

# partitions
# Partitions 0 to 3 stand in the left column from north to south with their
# outer edge on the west; 4 to 7 form the right column, mirrored.
set west_x [expr {$margin + $strip}]
set east_x [expr {$west_x + $part_width + $spine}]
dict for {index inst} $partitions {
  set row [expr {$index % 4}]
  set y [expr {$margin + $end_margin + (3 - $row) * ($part_height + $channel)}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation MY
  }
  $inst setPlacementStatus FIRM
}

puts [format "die %.3f x %.3f um, partition %.3f x %.3f um, strip %.3f, spine %.3f, channel %.3f, end margin %.3f" \
  $die_width $die_height $part_width $part_height $strip $spine $channel $end_margin]
