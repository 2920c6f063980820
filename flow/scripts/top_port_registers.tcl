set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {round(40.0 * $dbu)}]
set inset [expr {round(3.0 * $dbu)}]

# hop registers
# Their regions only steer global placement to the column ends. They go
# before any repair, because a buffer that the repair puts on a register's
# net joins its group, and one held at the column end turned the token's
# wire to the sequencer back on itself.
foreach name {hop_left hop_right} {
  set region [$block findRegion $name]
  if {$region eq "NULL"} continue
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# output port registers
# A spine register that misses the budget of the output ports that it
# drives, while its input has time to spare, is moved to its ports. The
# slices' registers keep to their regions beside their pins. The placement's
# repeaters between them go, and the inverters move with it, so that the
# repair that follows buffers the new wire.
estimate_parasitics -placement
proc pin_slack {name} {
  get_property [get_pins $name] slack_max
}
set moves {}
set repeaters {}
set followers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  set path {}
  set driver ""
  while {$net ne "NULL"} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} break
    set inst [$output getInst]
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set driver $inst
      break
    }
    if {[llength $inputs] != 1 || [[$inst getMaster] isBlock]} break
    lappend path $inst
    set net [[lindex $inputs 0] getNet]
  }
  if {$driver eq "" || [string match g_stage* [$driver getName]]} continue
  set output_slack [pin_slack [$driver getName]/QN]
  set input_slack [pin_slack [$driver getName]/D]
  if {$output_slack >= 0 || $input_slack - $output_slack < 100} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  dict lappend moves [$driver getName] [list [$box xCenter] [$box yCenter]]
  foreach inst $path {
    if {[[[$inst getFirstOutput] getNet] getBTerms] ne ""} continue
    if {[string match INV* [[$inst getMaster] getName]]} {
      dict lappend followers [$driver getName] [$inst getName]
    } else {
      dict set repeaters [$inst getName] 1
    }
  }
}
if {[dict size $repeaters]} {
  remove_buffers {*}[dict keys $repeaters]
}

set moved 0
dict for {name points} $moves {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  set inst [$block findInst $name]
  lassign [$inst getLocation] old_x old_y
  if {abs($old_x - $x) + abs($old_y - $y) < $reach} continue
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  if {[dict exists $followers $name]} {
    foreach follower [lsort -unique [dict get $followers $name]] {
      [$block findInst $follower] setLocation [expr {round($x)}] [expr {round($y)}]
    }
  }
  incr moved
  puts "moved $name to its ports"
}
puts "moved $moved output port registers to their ports, removed [dict size $repeaters] repeaters"
