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

# sinks of the spine and of the strips
# A slice register joins the strip of its partition's side in its row. Those
# of the update slice's two entries, which capture the die pins, go on the
# early leaf (TOP_EARLY_LEAF names them), the rest on the late one.
set spine_sinks {}
set strip_sinks {}
set early_pattern "^([join $::env(TOP_EARLY_LEAF) |])"
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "pst_partition" || ![$iterm isInputSignal]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_stage\[(\d+)\]\.u_stage\.(.*)$} $name -> pipe register]} {
    set side [expr {$pipe / 32 == 0 ? "west" : "east"}]
    set row [expr {($pipe / 8) % 4}]
    set leaf [expr {[regexp $early_pattern $register] ? "early" : "late"}]
    dict lappend strip_sinks [list $side $row $leaf] $iterm
  } else {
    lappend spine_sinks $iterm
  }
}
if {[dict size $strip_sinks] != 16} {
  error "expected slice registers on both leaves of eight strip branches, found [dict size $strip_sinks] leaves"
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
foreach iterm [concat $spine_sinks {*}[dict values $strip_sinks] [lmap entry [dict values $pins] {lindex $entry 0}]] {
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

# strip branches
# Each half buffer, which stands at the height of the row channel between
# its two rows, feeds a branch for each of them to each strip: along the
# channel, since the partitions block M6 and
# below, and then up or down the strip to the row's middle, where the
# branch root drives the early and the late leaf. Every row's branch has
# the same shape. Repeaters at most HTREE_STRIP_SPACING apart keep the
# branch's delay in cells, as the partitions' trees are, so that the two
# scale alike between corners; with a few long wires the strips came 20 ps
# later than the partitions at FF when level at SS. The delays in front of
# the late leaf and of the branch root are set after the clock tree step.
proc leg {name x0 y0 x1 y1 input} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $::env(HTREE_STRIP_SPACING))))}]
  set net $input
  set nets {}
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / $count}]
    set y [expr {$y0 + ($y1 - $y0) * $step / $count}]
    set suffix [expr {$step == $count ? "" : "_$step"}]
    set net [add_buffer $name$suffix [[ord::get_db] findMaster $::env(HTREE_TRUNK_CELL)] $x $y $net]
    lappend nets $net
  }
  return $nets
}
set strip_nets {}
set leaf_nets {}
for {set row 0} {$row < 4} {incr row} {
  set row_y [lindex $rows $row]
  set channel_y [lindex $halves [expr {$row / 2}]]
  foreach side {west east} partition [list u_part$row u_part[expr {$row + 4}]] {
    set outline [[$block findInst $partition] getBBox]
    if {$side eq "west"} {
      set strip_x [expr {($core_west + [microns [$outline xMin]]) / 2}]
    } else {
      set strip_x [expr {($core_east + [microns [$outline xMax]]) / 2}]
    }
    set channel [leg htree_strip_${side}_${row}_channel $centre_x $channel_y $strip_x $channel_y \
      [lindex $half_nets [expr {$row / 2}]]]
    set climb [leg htree_strip_${side}_${row}_root $strip_x $channel_y $strip_x $row_y [lindex $channel end]]
    lappend strip_nets {*}$channel {*}$climb
    foreach leaf {early late} offset {1.08 -1.08} {
      set net [add_buffer htree_strip_${side}_${row}_$leaf $tap_master $strip_x [expr {$row_y + $offset}] [lindex $climb end]]
      foreach iterm [dict get $strip_sinks [list $side $row $leaf]] {
        $iterm connect $net
      }
      lappend leaf_nets $net
    }
  }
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
# Trunks and strip branches run on M6 and M7, and wires of one level are
# held to one length.
set trunk_names [lmap net [concat [list $clock_net] $feed_nets [list $root] $half_nets $row_nets $strip_nets] {$net getName}]

# The north half's trunk ran on the track next to the root's over 97 um and
# the south half's 2.5 tracks away, and sign-off's extraction then read the
# north half 15 ps slower at SS than the south, which the router's did not;
# the trunks keep twice the spacing.
create_ndr -name htree_trunk -spacing *2
foreach name $trunk_names {
  assign_ndr -ndr htree_trunk -net $name
}
set_dont_touch [get_cells htree_*]

# the clock tree step builds trees only below the spine branch and the
# clock gates that it feeds
set gated {}
foreach iterm $spine_sinks {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lappend gated [[$inst findITerm GCLK] getNet]
}
set ::env(CTS_ARGS) [list -clk_nets [lmap net [concat [list $spine_net] $gated $leaf_nets] {$net getName}] \
  -repair_clock_nets -max_sink_slew $::env(HTREE_SINK_SLEW) -buf_list $::env(CTS_BUF_LIST)]

# the router's and the tree builder's own settings
source [file join [file dirname [info script]] .. .. tools htree_routing.tcl]
puts [format "H-tree: root at %.2f %.2f, %d feed repeaters, %d spine sinks, %d strip sinks, trees below %s" \
  $centre_x $centre_y [llength $feed_nets] [llength $spine_sinks] [llength [concat {*}[dict values $strip_sinks]]] \
  [lindex $::env(CTS_ARGS) 1]]
