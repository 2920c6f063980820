set failures 0
# pending rows of the project, keys without a colon
source [file join [file dirname [info script]] pending_rows.tcl]
set pending {}
if {[info exists ::env(CHECK_PENDING)]} {
  set pending [pending_rows $::env(CHECK_PENDING)]
}

# A miss fails unless the pending list has its row, targets_DESIGN_NAME.
proc item {name pass figure} {
  set row targets_$::env(DESIGN_NAME)_[string map {" " _} $name]
  if {$pass} {
    puts [format "PASS %-24s %s" $name $figure]
  } elseif {[dict exists $::pending $row]} {
    puts [format "FAIL %-24s %s (listed as %s)" $name $figure $row]
  } else {
    puts [format "FAIL %-24s %s, not listed as %s" $name $figure $row]
    incr ::failures
  }
}

set odb $::env(TARGET_ODB)
if {![file exists $odb]} {
  item cells 0 "no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells, with macros, taps and fill apart
# Hold buffers are the repair's own, which it names hold followed by a
# number, and the top's padding chains on the tag-pipe inputs (pad_).
set cell_count 0
set cell_area 0.0
set macro_area 0.0
set hold_count 0
set hold_area 0.0
set threshold_counts {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(hold[0-9]+|pad_.*)$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
  if {[regexp {_(SL|L|R)$} [$master getName] -> threshold]} {
    dict incr threshold_counts $threshold
  } else {
    dict set unknown [$master getName] 1
  }
}
if {$cell_count == 0} {
  item cells 0 "no standard cells in [file tail $odb]"
  exit 1
}
puts [format "%d cells of %.1f um2, macros and blocks %.1f um2, by threshold: %s" $cell_count $cell_area $macro_area \
  [join [lmap {threshold count} $threshold_counts {format "%s %d" $threshold $count}] ", "]]

set share [expr {$hold_area / $cell_area}]
item "hold buffers" [expr {$share < $::env(TARGET_HOLD_SHARE)}] [format "%.2f%% of the cell area (%d buffers, %.1f um2), bound under %g%%" \
  [expr {100 * $share}] $hold_count $hold_area [expr {100 * $::env(TARGET_HOLD_SHARE)}]]

set slvt [expr {[dict exists $threshold_counts SL] ? [dict get $threshold_counts SL] : 0}]
set share [expr {double($slvt) / $cell_count}]
if {[dict size $unknown]} {
  item "slvt share" 0 "no threshold suffix on [join [lrange [dict keys $unknown] 0 4] {, }]"
} else {
  item "slvt share" [expr {$share <= $::env(TARGET_SLVT_SHARE)}] [format "%.2f%% of the cells (%d of %d), bound at most %g%%" \
    [expr {100 * $share}] $slvt $cell_count [expr {100 * $::env(TARGET_SLVT_SHARE)}]]
}

# utilization at the end
# The specification sets the starting utilization, which the floorplan check
# holds; the end figure, with the tree and the repair, is reported only.
if {[info exists ::env(TARGET_UTILIZATION)]} {
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  puts [format "utilization at the end %.1f%% of a core of %.1f um2, cells alone %.1f%% of the core outside the macros" \
    [expr {100 * $utilization}] $core_area [expr {100 * $cell_area / ($core_area - $macro_area)}]]
}

if {$failures > 0} {
  exit 1
}
