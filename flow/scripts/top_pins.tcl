set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_west [expr {[$die xMin] / double($dbu)}]
set die_east [expr {[$die xMax] / double($dbu)}]
set die_south [expr {[$die yMin] / double($dbu)}]
set die_north [expr {[$die yMax] / double($dbu)}]
set centre [expr {($die_west + $die_east) / 2}]

# partition pin of a tag-pipe port
# Pipe n is served by bank n mod 8 of partition n / 8, through its slice; the
# port stands at the height of the partition pin of the same signal.
proc partition_pin {name} {
  if {![regexp {^tp_(upd|flush)_(valid|ready|data)\[(\d+)\]$} $name -> kind signal index]} {
    return ""
  }
  set width [expr {$signal ne "data" ? 1 : ($kind eq "upd" ? 16 : 15)}]
  set pipe [expr {$index / $width}]
  set bit [expr {$index % $width + ($pipe % 8) * $width}]
  set inst [[ord::get_db_block] findInst u_part[expr {$pipe / 8}]]
  if {$inst eq "NULL"} {
    return ""
  }
  set iterm [$inst findITerm "${kind}_$signal\[$bit\]"]
  expr {$iterm eq "NULL" ? "" : $iterm}
}

# tag-pipe ports
# Each port faces the partition pin of its signal, on that pin's layer, so
# that its slice stands in the strip between the two.
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match tp_* $name]} continue
  set iterm [partition_pin $name]
  if {$iterm eq ""} {
    lappend unplaced $name
    continue
  }
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  lassign [$iterm getAvgXY] found x y
  set x [expr {$x / double($dbu) < $centre ? $die_west : $die_east}]
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$y / double($dbu)}]] -force_to_die_boundary
}
if {[llength $unplaced]} {
  error "tag-pipe ports without a partition pin: [lrange $unplaced 0 9]"
}

# clock
# The clock enters on the west edge at mid-height, in the row channel between
# the second and third partitions, which is the nearest edge point to the
# H-tree's root at the die centre.
place_pin -pin_name clk -layer M4 -location [list $die_west [expr {($die_south + $die_north) / 2}]] -force_to_die_boundary

# spine ports
# North and south ports stand in rows at a pitch of ten tracks, on either side
# of the die's centre line.
set pitch 0.48
proc bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  lsort -dictionary $names
}
proc place_row {names y x pitch} {
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

set north_west {}
for {set core 0} {$core < 32} {incr core} {
  lappend north_west core_flush_req\[$core\] core_flush_ack\[$core\]
}
lappend north_west rst_n axi_rst_n pwr_fail_warn
set north_east {pf_active pf_done pf_miss axi_clk_out}
foreach channel {aw w b ar r} {
  lappend north_east {*}[bits s_axi_${channel}*]
}
place_row $north_west $die_north [expr {$centre - [llength $north_west] * $pitch}] $pitch
place_row $north_east $die_north [expr {$centre + $pitch}] $pitch

set south_west {}
for {set channel 0} {$channel < 8} {incr channel} {
  lappend south_west dram_drain_req\[$channel\] dram_drain_ack\[$channel\]
}
set south_east {scan_en scan_in[0] scan_out[0] scan_in[1] scan_out[1]}
place_row $south_west $die_south [expr {$centre - [llength $south_west] * $pitch}] $pitch
place_row $south_east $die_south [expr {$centre + $pitch}] $pitch

# every port placed
set loose {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} { lappend loose [$bterm getName] }
}
if {[llength $loose]} {
  error "ports left without a place: [lrange $loose 0 9]"
}
