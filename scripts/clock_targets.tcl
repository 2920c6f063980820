source $::env(SCRIPTS_DIR)/util.tcl
set scene $::env(CORNERS)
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
proc give_up {name figure} {
  item $name 0 $figure
  exit 1
}

foreach file [list $::env(TARGET_ODB) $::env(TARGET_SPEF) $::env(TARGET_SDC)] {
  if {![file exists $file]} {
    give_up "clock $scene" "no file $file"
  }
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TARGET_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(TARGET_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(TARGET_SPEF)

# The rising edge is taken at every clock pin, late and early; a pin
# without a numeric arrival stops the check.
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    give_up "clock $::scene" "no clock arrival at [get_full_name $pin] ('$late', '$early')"
  }
  list $late $early
}

# arrivals count from the level's own clock port
lassign [arrival [get_ports $::env(TARGET_CLOCK_PORT)]] port_late port_early

# registers and block clock pins
# Macros and partitions are blocks; the macros' clock pins stand on an early
# branch on purpose and are kept apart from the registers.
set registers {}
set macros {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set inst [$block findInst [string range $name 0 [string last / $name]-1]]
  if {$inst eq "NULL"} {
    give_up "clock $scene" "no instance for $name"
  }
  lassign [arrival $pin] late early
  set entry [list [expr {$late - $port_late}] [expr {$early - $port_early}] $name]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $entry
  } else {
    lappend registers $entry
  }
}
if {![llength $registers]} {
  give_up "clock $scene" "no register clock pins in [file tail $::env(TARGET_ODB)]"
}

proc range {entries} {
  set late [lsort -real -index 0 $entries]
  set early [lsort -real -index 1 $entries]
  list [lindex $late 0 0] [lindex $late end 0] [lindex $early 0 1] [lindex $early end 1] \
    [lindex $late end 2] [lindex $late 0 2]
}

# partition level: a summary for the top's session
if {![info exists ::env(TARGET_PARTITION_SUMMARY)]} {
  set summary [open $::env(TARGET_SUMMARY) w]
  puts $summary "corner $scene"
  puts $summary "registers [llength $registers] [range $registers]"
  if {[llength $macros]} {
    puts $summary "macros [llength $macros] [range $macros]"
  }
  close $summary
  lassign [range $registers] late_low late_high
  puts [format "%s %d registers, late %.1f to %.1f ps behind the clock pin (pin at %.1f ps)" \
    $scene [llength $registers] $late_low $late_high $port_late]
  exit 0
}

# partition summary of the same corner
set file $::env(TARGET_PARTITION_SUMMARY)
if {![file exists $file]} {
  give_up "clock $scene" "no partition summary $file"
}
set source [open $file]
set summary {}
foreach line [split [read $source] \n] {
  if {[llength $line] > 1} {
    dict set summary [lindex $line 0] [lrange $line 1 end]
  }
}
close $source
if {![dict exists $summary corner] || [dict get $summary corner] ne $scene} {
  give_up "clock $scene" "the partition summary [file tail $file] is not of corner $scene"
}
if {![dict exists $summary registers] || [llength [dict get $summary registers]] != 7} {
  give_up "clock $scene" "no register line in [file tail $file]"
}
lassign [dict get $summary registers] part_count part_late_low part_late_high part_early_low part_early_high part_latest
foreach value [list $part_count $part_late_low $part_late_high $part_early_low $part_early_high] {
  if {![string is double -strict $value]} {
    give_up "clock $scene" "unparsed register line in [file tail $file]: [dict get $summary registers]"
  }
}

# partition instances and their taps
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TARGET_PARTITION)} {
    set pin [get_pins [$inst getName]/$::env(TARGET_CLOCK_PORT)]
    lassign [arrival $pin] late early
    lappend taps [list [$inst getName] [expr {$late - $port_late}] [expr {$early - $port_early}]]
  }
}
if {[llength $taps] != $::env(TARGET_PARTITIONS)} {
  give_up "clock $scene" "[llength $taps] instances of $::env(TARGET_PARTITION), not $::env(TARGET_PARTITIONS)"
}

# both levels
# A partition register arrives at its tap's arrival plus its arrival behind
# the partition's own clock pin, taken from the partition's database. Skew is
# the spread of the late arrivals; the spread down to the earliest early
# arrival also holds the derate on the whole insertion, and is only printed.
lassign [range $registers] low high early_low early_high latest earliest
puts [format "%s top registers %d, late %.1f to %.1f ps" $scene [llength $registers] $low $high]
foreach tap $taps {
  lassign $tap name tap_late tap_early
  puts [format "%s %s clk late %.1f early %.1f, registers late %.1f to %.1f ps" $scene $name \
    $tap_late $tap_early [expr {$tap_late + $part_late_low}] [expr {$tap_late + $part_late_high}]]
  if {$tap_late + $part_late_high > $high} {
    set high [expr {$tap_late + $part_late_high}]
    set latest "$name/$part_latest"
  }
  if {$tap_late + $part_late_low < $low} {
    set low [expr {$tap_late + $part_late_low}]
  }
  set early_low [expr {min($early_low, $tap_early + $part_early_low)}]
}
set count [expr {[llength $registers] + [llength $taps] * $part_count}]
if {[dict exists $summary macros]} {
  lassign [dict get $summary macros] macro_count macro_late_low macro_late_high
  set tap_lates [lmap tap $taps {lindex $tap 1}]
  puts [format "%s macro clock pins, not counted: late %.1f to %.1f ps over %d pins" $scene \
    [expr {[tcl::mathfunc::min {*}$tap_lates] + $macro_late_low}] \
    [expr {[tcl::mathfunc::max {*}$tap_lates] + $macro_late_high}] [expr {[llength $taps] * $macro_count}]]
}
puts [format "%s early-to-late spread %.1f ps, from the earliest early arrival" $scene [expr {$high - $early_low}]]

item "insertion $scene" [expr {$high <= $::env(TARGET_INSERTION)}] [format "%.1f ps to %s over %d registers, bound %s ps" \
  $high $latest $count $::env(TARGET_INSERTION)]
item "skew $scene" [expr {$high - $low <= $::env(TARGET_SKEW)}] [format "%.1f ps (late %.1f to %.1f ps), bound %s ps" \
  [expr {$high - $low}] $low $high $::env(TARGET_SKEW)]
if {$failures > 0} {
  exit 1
}
