set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
source [file join [file dirname [info script]] clock_gate_vt.tcl]

set trunk_master [$db findMaster $::env(HTREE_TRUNK_CELL)]
set tap_master [$db findMaster $::env(HTREE_TAP_CELL)]

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# buffer placed at a point, driving a new net of its own name
proc add_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# partition clock pins
# The taps stand on the inner edges at mid-height; the tree is laid out
# from these pins, so that it stays symmetric if the partition's pin moves.
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pst_partition"} continue
  regexp {u_part(\d+)$} [$inst getName] -> index
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found x y
  dict set pins $index [list $iterm [microns $x] [microns $y]]
}
if {[lsort -integer [dict keys $pins]] ne {0 1 2 3 4 5 6 7}} {
  error "expected the clock pins of u_part0 to u_part7"
}
set rows {}
for {set row 0} {$row < 4} {incr row} {
  set west_y [lindex [dict get $pins $row] 2]
  set east_y [lindex [dict get $pins [expr {$row + 4}]] 2]
  if {abs($west_y - $east_y) > 0.1} {
    error "clock pins of partitions $row and [expr {$row + 4}] stand at different heights"
  }
  lappend rows $west_y
}
set centre_x [expr {([lindex [dict get $pins 0] 1] + [lindex [dict get $pins 4] 1]) / 2}]
set centre_y [expr {([lindex $rows 0] + [lindex $rows 3]) / 2}]
set halves [list [expr {([lindex $rows 0] + [lindex $rows 1]) / 2}] \
                 [expr {([lindex $rows 2] + [lindex $rows 3]) / 2}]]

# sinks that stay with the spine
set spine_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ne "pst_partition" && [$iterm isInputSignal]} {
    lappend spine_sinks $iterm
  }
}

# feed from the port to the root
# The first repeater stands just inside the clock port, so that the port's
# driver sees a short wire, and repeaters at most HTREE_FEED_SPACING apart
# carry the clock to the die centre. From a west or east port the feed runs
# along the row channel at the root's height. From a north or south port it
# runs a few microns east of the trunk, in routing cells of its own: in the
# trunk's column the spine's signals pushed it into detours.
set core [$block getCoreArea]
set core_west [microns [$core xMin]]
set core_east [microns [$core xMax]]
set core_south [microns [$core yMin]]
set core_north [microns [$core yMax]]
set port_box [$clock_port getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
if {$port_x <= $core_west || $port_x >= $core_east} {
  set entry_x [expr {$port_x <= $core_west ? $core_west + 2.0 : $core_east - 2.0}]
  set entry_y $centre_y
  set end_x $centre_x
} else {
  set entry_x [expr {$centre_x + $::env(HTREE_FEED_OFFSET)}]
  set entry_y [expr {$port_y >= $core_north ? $core_north - 2.0 : $core_south + 2.0}]
  set end_x $entry_x
}
set feed [add_buffer htree_feed_1 $trunk_master $entry_x $entry_y $clock_net]
set feed_nets [list $feed]
set length [expr {abs($end_x - $entry_x) + abs($centre_y - $entry_y)}]
set segments [expr {int(ceil($length / $::env(HTREE_FEED_SPACING)))}]
for {set step 1} {$step < $segments} {incr step} {
  set x [expr {$entry_x + ($end_x - $entry_x) * $step / $segments}]
  set y [expr {$entry_y + ($centre_y - $entry_y) * $step / $segments}]
  set feed [add_buffer htree_feed_[expr {$step + 1}] $trunk_master $x $y $feed]
  lappend feed_nets $feed
}
foreach iterm [concat $spine_sinks [lmap entry [dict values $pins] {lindex $entry 0}]] {
  $iterm disconnect
}

# trunk
set root [add_buffer htree_root $trunk_master $centre_x $centre_y $feed]
set half_nets {}
foreach name {north south} y $halves {
  lappend half_nets [add_buffer htree_half_$name $trunk_master $centre_x $y $root]
}
set row_nets {}
for {set row 0} {$row < 4} {incr row} {
  lappend row_nets [add_buffer htree_row_$row $trunk_master $centre_x [lindex $rows $row] \
    [lindex $half_nets [expr {$row / 2}]]]
}

# taps
# Each tap buffer stands in the spine beside its partition's clock pin.
set tap_nets {}
dict for {index entry} $pins {
  lassign $entry iterm x y
  set inward [expr {$x < $centre_x ? 2.0 : -2.0}]
  set net [add_buffer htree_tap_$index $tap_master [expr {$x + $inward}] $y \
    [lindex $row_nets [expr {$index % 4}]]]
  $iterm connect $net
  lappend tap_nets $net
}

# spine branch
# The spine's registers hang on their own branch from the root. The tree
# below it is built by the clock tree step, and the delay in front of it is
# set after that step to match the taps plus the partitions' own trees.
set spine_net [add_buffer htree_spine $trunk_master $centre_x [expr {$centre_y - 2.0}] $root]

# divider gate
# The divider's clock gate stands beside the branch buffer and takes the
# same clock, so that axi_clk's tree starts level with clk's. Hung on a leaf
# of clk's tree, its registers came about 190 ps after clk's.
set divider_gate [$block findInst u_spine.u_divider.u_gate.u_icg]
if {$divider_gate eq "NULL"} {
  error "no divider clock gate u_spine.u_divider.u_gate.u_icg"
}
set divider_master [$divider_gate getMaster]
$divider_gate setLocation [expr {round($centre_x * $dbu - [$divider_master getWidth] / 2)}] \
  [expr {round(($centre_y - 4.0) * $dbu)}]
foreach iterm $spine_sinks {
  if {[$iterm getInst] eq $divider_gate} {
    $iterm connect $root
  } else {
    $iterm connect $spine_net
  }
}

# routing
# Trunks run on M6 and M7, and wires of one level are held to one length.
set trunk_names [lmap net [concat [list $clock_net] $feed_nets [list $root] $half_nets $row_nets] {$net getName}]
source [file join [file dirname [info script]] .. .. tools htree_routing.tcl]
set_dont_touch [get_cells htree_*]

# the clock tree step builds trees only below the spine branch and the
# clock gates that it feeds
set gated {}
foreach iterm $spine_sinks {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lappend gated [[$inst findITerm GCLK] getNet]
}
set ::env(CTS_ARGS) [list -clk_nets [lmap net [concat [list $spine_net] $gated] {$net getName}] \
  -repair_clock_nets -max_sink_slew $::env(HTREE_SINK_SLEW)]
puts [format "H-tree: root at %.2f %.2f, %d feed repeaters, %d spine sinks, trees below %s" \
  $centre_x $centre_y [llength $feed_nets] [llength $spine_sinks] [lindex $::env(CTS_ARGS) 1]]
