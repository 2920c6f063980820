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
      set cell [get_lib_cells -of_objects [get_cells [[$iterm getInst] getName]]]
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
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
  return [get_property [get_pins $name] arrival_max_rise]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# macro clock pins on the branch
# Each macro joins the branch point within reach whose arrival is closest to
# the mean of the registers around it less MACRO_CLOCK_ADVANCE (slow
# corner), so that the macros' 50 ps of hold need no padding on their
# inputs.
set advance $::env(MACRO_CLOCK_ADVANCE)
set reach [expr {round($::env(MACRO_CLOCK_REACH) * $dbu)}]
set joined {}
foreach entry $::macro_clock_pins {
  lassign $entry inst pin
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
    set driver [$branch getInst]
    lassign [$driver getLocation] x y
    if {abs($x - $center_x) > $reach || abs($y - $center_y) > $reach} {
      continue
    }
    set error [expr {abs([pin_arrival [iterm_name $branch]] - $target)}]
    if {$error < $best_error} {
      set best $branch
      set best_error $error
    }
  }
  if {$best eq ""} {
    utl::error FLW 932 "no clock branch within reach of [$inst getName]"
  }
  [$inst findITerm $pin] connect [$best getNet]
  lappend joined [list [$inst getName] $pin [iterm_name $best] $target]
}
estimate_parasitics -placement
foreach item $joined {
  lassign $item name pin branch target
  utl::info FLW 933 [format "%s/%s on %s: arrival %.1f, aim %.1f" $name $pin $branch \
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
