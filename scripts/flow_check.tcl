source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(CHECK_STAGE)
set key $::env(CHECK_KEY)
set routed [expr {[string index $stage 0] >= 5}]
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
}

set failures 0
set listed 0
proc item {name pass figure} {
  if {$pass} {
    puts [format "PASS %-22s %s" $name $figure]
  } else {
    puts [format "FAIL %-22s %s" $name $figure]
    incr ::failures
  }
}

# a miss that a pending row of the project names is listed, not failed
proc judge {name pass figure row} {
  if {$pass} {
    item $name 1 $figure
  } elseif {[dict exists $::pending $row]} {
    puts [format "FAIL %-22s %s (listed as %s: %s)" $name $figure $row [dict get $::pending $row]]
    incr ::listed
  } else {
    item $name 0 "$figure, not listed as $row"
  }
}

# pending rows of the project, keys without a colon
source [file join [file dirname [info script]] pending_rows.tcl]
set pending [pending_rows $::env(CHECK_PENDING)]

# parasitics
# They come before the constraints, as in sign-off's sessions, so that the
# port budgets count from the mean clock arrival on the layout's wires. The
# extraction reaches the timer through its SPEF, read for each corner.
source $::env(LAYER_PARASITICS_FILE)
if {$routed} {
  set spef $::env(RESULTS_DIR)/${stage}_check.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  file delete $spef
} else {
  estimate_parasitics -placement
}

# constraints
# Every warning while the SDC is read counts, because an object that is not
# found only warns and the constraint is then dropped.
with_output_to_variable sdc_text {
  if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    puts "ERROR read_sdc: $message"
  }
}
set sdc_faults [regexp -all -inline -line {^.*(?:not found|\.sdc line|ERROR).*$} $sdc_text]
foreach line $sdc_faults {
  puts "  $line"
}
item constraints [expr {[llength $sdc_faults] == 0}] "[llength $sdc_faults] objects not found or lines refused in [file tail $::env(CHECK_SDC)]"

if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}

# macros
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set outside 0
set overlaps 0
set unplaced 0
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isPlaced]} {
    incr unplaced
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
item macros [expr {[llength $macros] > 0 && $outside + $overlaps + $unplaced == 0}] \
  "[llength $macros] macros, $outside outside the core, $overlaps overlapping, $unplaced unplaced"

set placement_ok [expr {![catch {check_placement -verbose} message]}]
item placement $placement_ok [expr {$placement_ok ? "legal" : $message}]

# supplies
foreach net {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $net} message]}]
  item "grid $net" $grid_ok [expr {$grid_ok ? "connected" : $message}]
}
set loose 0
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      incr supply_pins
      if {[$iterm getNet] eq "NULL"} {
        if {[incr loose] <= 5} {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName])"
        }
      }
    }
  }
}
item "supply pins" [expr {$supply_pins > 0 && $loose == 0}] "$loose of $supply_pins unconnected"

# routing
if {$routed} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL" && [incr unrouted] <= 5} {
      puts "  [$net getName]"
    }
  }
  item unrouted [expr {$unrouted == 0}] "$unrouted nets without wires"

  set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    judge "router drc" [expr {$violations == 0}] "$violations violations in [file tail $drc_report]" ${key}_drc
  } else {
    item "router drc" 0 "no report [file tail $drc_report]"
  }
} else {
  puts [format "NA   %-22s %s" unrouted "$stage is not routed"]
  puts [format "NA   %-22s %s" "router drc" "$stage is not routed"]
}

# slack at both corners
proc worst_slack {delay corner} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
  if {$path eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$path slack]]
}
foreach {check delay} {setup max hold min} {
  set figures {}
  set worst 1e30
  foreach corner $::env(CORNERS) {
    set slack [worst_slack $delay $corner]
    if {$slack eq ""} {
      item "$check $corner" 0 "no timed path"
      continue
    }
    lappend figures [format "%s %.1f ps" $corner $slack]
    set worst [expr {min($worst, $slack)}]
  }
  judge $check [expr {$worst >= 0}] [join $figures ", "] ${key}_$check
}

puts "$stage: $failures failed, $listed listed in the pending list"
if {$failures > 0} {
  exit 1
}
