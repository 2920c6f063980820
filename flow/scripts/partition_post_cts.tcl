set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# register tree branch points
# Every buffer or inverter output reached from the clock port without a
# clock gate is a place where a macro can join the tree.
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

proc pin_arrival {name} {
  return [get_property [sta::find_pin $name] arrival_max_rise]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# macro clock buffers
# A macro's two clock pins load 50 fF, which would slow any branch of the
# tree, so each macro gets a buffer of its own beside its pins. The buffer
# joins the branch point within reach whose arrival leaves the macro about
# MACRO_CLOCK_ADVANCE (slow corner) ahead of the registers around it, so
# that the macros' 50 ps of hold need no padding on their inputs.
set advance $::env(MACRO_CLOCK_ADVANCE)
set reach [expr {round($::env(MACRO_CLOCK_REACH) * $dbu)}]
set clearance [expr {round($::env(MACRO_CLOCK_CLEARANCE) * $dbu)}]
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set macros {}
foreach entry $::macro_clock_pins {
  lassign $entry inst pin
  dict lappend macros $inst $pin
}

set buffer_delay 0.0
set joined {}
dict for {inst pins} $macros {
  set box [$inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set sum 0.0
  set count 0
  foreach other [$block getInsts] {
    if {![string match SDFH* [[$other getMaster] getName]]} {
      continue
    }
    lassign [$other getLocation] x y
    if {abs($x - $center_x) < $reach && abs($y - $center_y) < $reach} {
      set sum [expr {$sum + [pin_arrival "[$other getName]/CLK"]}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 931 "no registers within reach of [$inst getName]"
  }
  set target [expr {$sum / $count - $advance}]

  set best ""
  set best_error 1e30
  foreach branch $branches {
    lassign [[$branch getInst] getLocation] x y
    if {abs($x - $center_x) > $reach || abs($y - $center_y) > $reach} {
      continue
    }
    set error [expr {abs([pin_arrival [iterm_name $branch]] + $buffer_delay - $target)}]
    if {$error < $best_error} {
      set best $branch
      set best_error $error
    }
  }
  if {$best eq ""} {
    utl::error FLW 932 "no clock branch within reach of [$inst getName]"
  }

  set name "[$inst getName]_clock_buffer"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block "[$inst getName]_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$best getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set x [expr {$pin_x < $center_x ? $pin_x - $clearance - [$buffer_master getWidth] : $pin_x + $clearance}]
  $buffer setLocation $x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED

  if {[llength $joined] == 0} {
    estimate_parasitics -placement
    set buffer_delay [expr {[pin_arrival "[$inst getName]/[lindex $pins 0]"] - [pin_arrival [iterm_name $best]]}]
  }
  lappend joined [list [$inst getName] [lindex $pins 0] [iterm_name $best] $target]
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach item $joined {
  lassign $item name pin branch target
  utl::info FLW 933 [format "%s/%s from %s: arrival %.1f, aim %.1f" $name $pin $branch \
    [pin_arrival $name/$pin] $target]
}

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
