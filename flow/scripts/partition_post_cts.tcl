set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# register tree branch points
# Every buffer or inverter output reached from the clock port without a
# clock gate is a place where a macro or a leaf of port registers can join
# the tree.
set branches {}
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {![regexp {^(BUF|INV|CLKBUF)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend branches $output
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# mean clock arrival at a list of pins in one corner, midway between early and late
proc mean_arrival {pins scene} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp {\(clk \^\) [rf] ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 934 "no clock arrival at [lindex $pins 0] in $scene"
  }
  return [expr {$sum / $count}]
}

proc distance {iterm x y} {
  lassign [[$iterm getInst] getLocation] branch_x branch_y
  return [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
}

# own clock buffer for a group of sinks
# The buffer is placed at (x, y) and fed from the branch point within
# reach whose arrival, with the buffer's own delay, comes nearest the
# target at the sinks. Each candidate is tried with every buffer size, so
# that the added wire and load are measured rather than guessed. A buffer
# made in an earlier pass is fed anew.
proc hang_on_branch {name sinks x y reach target scene branches masters} {
  set block [ord::get_db_block]
  set buffer [$block findInst ${name}_clock_buffer]
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block [lindex $masters 0] ${name}_clock_buffer]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    foreach sink $sinks {
      $sink disconnect
      $sink connect $net
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  } else {
    [$buffer findITerm A] disconnect
  }
  set pins [lmap sink $sinks { iterm_name $sink }]

  set sample {}
  set step [expr {max(1, [llength $pins] / 6)}]
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend sample [lindex $pins $index]
  }

  # the latest branch points ahead of the target within reach, then the
  # nearest ones beyond it where none within reach comes within 10 ps
  set near {}
  set far {}
  foreach branch $branches {
    set arrival [mean_arrival [list [iterm_name $branch]] $scene]
    if {$arrival >= $target} {
      continue
    }
    if {[distance $branch $x $y] <= $reach} {
      lappend near [list $arrival $branch]
    } else {
      lappend far [list [distance $branch $x $y] $branch]
    }
  }
  if {[llength $near] + [llength $far] == 0} {
    utl::error FLW 932 [format "no clock branch of %s arrives before %.1f" $name $target]
  }

  set best {}
  set best_error 1e30
  foreach candidates [list [lsort -real -decreasing -index 0 $near] [lsort -real -index 0 $far]] {
    if {$best_error < 10.0} {
      break
    }
    foreach entry [lrange $candidates 0 7] {
      set branch [lindex $entry 1]
      [$buffer findITerm A] connect [$branch getNet]
      foreach master $masters {
        $buffer swapMaster $master
        estimate_parasitics -placement
        set error [expr {abs([mean_arrival $sample $scene] - $target)}]
        if {$error < $best_error} {
          set best [list $branch $master]
          set best_error $error
        }
      }
      [$buffer findITerm A] disconnect
    }
  }
  lassign $best branch master
  [$buffer findITerm A] connect [$branch getNet]
  $buffer swapMaster $master
  estimate_parasitics -placement
  utl::info FLW 933 [format "%s: %d sinks from %s by %s, arrival %.1f, aim %.1f (%s)" $name [llength $sinks] \
    [iterm_name $branch] [$master getName] [mean_arrival $pins $scene] $target $scene]
}

set masters [lmap name $::env(CLOCK_BRANCH_BUFFERS) { [ord::get_db] findMaster $name }]
set branch_reach [expr {round($::env(CLOCK_BRANCH_REACH) * $dbu)}]
set emptied {}

# macro clock buffers
# Each macro gets a buffer beside its clock pins that arrives
# MACRO_CLOCK_ADVANCE ahead of the bank registers around it at the fast
# corner, so that the macros' 50 ps of hold need no padding on their inputs.
set advance $::env(MACRO_CLOCK_ADVANCE)
set reach [expr {round($::env(MACRO_CLOCK_REACH) * $dbu)}]
set clearance [expr {round($::env(MACRO_CLOCK_CLEARANCE) * $dbu)}]
set buffer_width [[lindex $masters end] getWidth]
set macros {}
foreach entry $::macro_clock_pins {
  lassign $entry inst pin
  dict lappend macros $inst $pin
}

dict for {inst pins} $macros {
  set box [$inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set neighbours {}
  foreach other [$block getInsts] {
    if {![string match SDFH* [[$other getMaster] getName]]} {
      continue
    }
    lassign [$other getLocation] x y
    if {abs($x - $center_x) < $reach && abs($y - $center_y) < $reach} {
      lappend neighbours "[$other getName]/CLK"
    }
  }
  if {[llength $neighbours] == 0} {
    utl::error FLW 931 "no registers within reach of [$inst getName]"
  }
  set target [expr {[mean_arrival $neighbours fast] - $advance}]

  set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set x [expr {$pin_x < $center_x ? $pin_x - $clearance - $buffer_width : $pin_x + $clearance}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set sinks [lmap pin $pins { $inst findITerm $pin }]
  hang_on_branch [$inst getName] $sinks $x $y $branch_reach $target fast $branches $masters
}
# port registers on their own leaves
# Each fence of port registers gets a leaf buffer at its centre that
# arrives at the mean of the tree at the slow corner, where the port
# budgets count from. The macros join first, because their wires on the
# trunk move that mean. The leaves that the port registers left are
# removed if empty. The leaves load the trunk in turn, so they are aimed
# again at the mean that they leave, until it holds within 3 ps.
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend registers "[$inst getName]/CLK"
  }
}
set mean_slow [mean_arrival $registers slow]
set port_leaves {}
foreach group [$block getGroups] {
  set sinks {}
  set sum_x 0
  set sum_y 0
  foreach inst [$group getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    dict set emptied [[$clock_pin getNet] getName] 1
    lappend sinks $clock_pin
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set x [expr {$sum_x / [llength $sinks]}]
  set y [expr {$sum_y / [llength $sinks]}]
  dict set port_leaves [$group getName] [list $sinks $x $y]
  hang_on_branch [$group getName] $sinks $x $y $branch_reach $mean_slow slow $branches $masters
}
foreach name [dict keys $emptied] {
  set net [$block findNet $name]
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      set driver [$iterm getInst]
    }
  }
  if {$loads == 0 && $driver ne ""} {
    utl::info FLW 935 "removed the empty leaf [$driver getName]"
    set branches [lmap branch $branches {
      if {[$branch getInst] eq $driver} {
        continue
      }
      set branch
    }]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
for {set pass 2} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  set moved [mean_arrival $registers slow]
  utl::info FLW 937 [format "mean arrival at the slow corner %.1f after the port leaves, %.1f before" $moved $mean_slow]
  if {abs($moved - $mean_slow) < 3.0} {
    break
  }
  set mean_slow $moved
  dict for {name leaf} $port_leaves {
    lassign $leaf sinks x y
    hang_on_branch $name $sinks $x $y $branch_reach $mean_slow slow $branches $masters
  }
}

global_connect
detailed_placement
estimate_parasitics -placement
dict for {inst pins} $macros {
  utl::info FLW 936 [format "%s: clock at the fast corner %.1f" [$inst getName] \
    [mean_arrival [list "[$inst getName]/[lindex $pins 0]"] fast]]
}

# input port paths in SLVT, ahead of the repair that pads them
source [file join [file dirname [info script]] tag_port_vt.tcl]

# timing repair against the tree
# The constraints are read again with the tree marked built, so that port
# budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
