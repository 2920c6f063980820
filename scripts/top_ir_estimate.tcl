set supply_volts 0.7
set limit_pct 2.5
set work $::env(IR_WORK)
file mkdir $work

set failures 0
proc item {name pass figure} {
  if {$pass} {
    puts [format "PASS %-12s %s" $name $figure]
  } else {
    puts [format "FAIL %-12s %s" $name $figure]
    incr ::failures
  }
}

# Any input that can't be read or parsed ends the run as a failure.
proc stop {message} {
  puts "FAIL input        $message"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

set number {[-+]?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?}

# design
if {![file readable $::env(IR_ODB)]} {
  stop "cannot read $::env(IR_ODB)"
}
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# sheet and cut resistances
# These are the platform's setRC.tcl values, per micron times each layer's
# minimum width for metals and per cut for vias, as sign-off takes them. The
# platform gives none for M8, M9, V9 and Pad, so they take those of M7 and V8.
foreach {layer ohms} {
  V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.380 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
  V9 6.3 Pad 0.401
} {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL" || $tech_layer eq ""} {
    stop "no layer $layer in the technology"
  }
  $tech_layer setResistance $ohms
}

# power table of the sign-off settings
# Only its macro_mw figures and sources arrays are read, one entry a line.
set block_mw {}
set sources {}
set point_pattern [format {^\[\s*"(\w+)"\s*,\s*(%s)\s*,\s*(%s)\s*\],?$} $number $number]
set macro_pattern [format {^macro_mw\.(\w+)\s*=\s*(%s)$} $number]
set table ""
set array ""
foreach line [split [read_text $::env(IR_SETTINGS)] "\n"] {
  set line [string trim [regsub {#.*$} $line ""]]
  if {$array ne ""} {
    if {$line eq "]"} {
      set array ""
    } elseif {[regexp $point_pattern $line -> layer x y]} {
      dict lappend sources $array [list $layer $x $y]
    } elseif {$line ne ""} {
      stop "unparsed line in sources.$array: $line"
    }
  } elseif {[regexp {^\[\[?([\w.]+)\]\]?$} $line -> name]} {
    set table $name
  } elseif {$table eq "power"} {
    if {[regexp $macro_pattern $line -> master mw]} {
      dict set block_mw $master $mw
    } elseif {[regexp {^sources\.(\w+)\s*=\s*\[$} $line -> array]} {
      dict set sources $array {}
    }
  }
}
if {$array ne ""} {
  stop "sources.$array is not closed"
}

# partitions
# Each block instance draws the power that the settings give its master.
set partition_count 0
set partition_w 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![dict exists $block_mw [$master getName]]} {
    stop "no macro_mw for block [$inst getName] ([$master getName])"
  }
  set watts [expr {[dict get $block_mw [$master getName]] * 1e-3}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set partition_w [expr {$partition_w + $watts}]
  incr partition_count
}
if {$partition_count == 0} {
  stop "no block instances with a macro_mw figure"
}

# top cells
# The powers are those of sign-off's power run on this layout (instance
# table, total_w), so the activity is that run's.
set cell_count 0
set cell_w 0.0
set lines [split [string trim [read_text $::env(IR_POWERS)]] "\n"]
if {[lindex $lines 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  stop "unexpected header in $::env(IR_POWERS)"
}
foreach line [lrange $lines 1 end] {
  set fields [split $line "\t"]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    stop "unparsed line in $::env(IR_POWERS): $line"
  }
  lassign $fields name cell
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    stop "instance $name of $::env(IR_POWERS) is not in the layout"
  }
  if {[[$inst getMaster] getName] ne $cell} {
    stop "instance $name is [[$inst getMaster] getName] in the layout and $cell in $::env(IR_POWERS)"
  }
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set_pdnsim_inst_power -inst $name -power [lindex $fields 5]
  set cell_w [expr {$cell_w + [lindex $fields 5]}]
  incr cell_count
}
if {$cell_count + $partition_count != [llength [$block getInsts]]} {
  stop "[expr {[llength [$block getInsts]] - $cell_count - $partition_count}] instances of the layout have no power"
}
puts [format "power: %d blocks %.2f mW, %d cells %.2f mW" $partition_count [expr {$partition_w * 1e3}] \
  $cell_count [expr {$cell_w * 1e3}]]

# drop per net
# The feed points are strap crossings under the bumps. Each source is a
# square as wide as an M9 strap (1.6 um), so that it takes the strap across.
set source_size 1.6
foreach {net volts} [list VDD $supply_volts VSS 0.0] {
  set db_net [$block findNet $net]
  if {$db_net eq "NULL" || $db_net eq ""} {
    stop "no net $net in the layout"
  }
  set_pdnsim_net_voltage -net $net -voltage $volts

  if {![dict exists $sources $net] || [llength [dict get $sources $net]] == 0} {
    stop "no sources.$net in $::env(IR_SETTINGS)"
  }
  set vsrc_file $work/$net.vsrc
  set vsrc [open $vsrc_file w]
  set source_count 0
  foreach point [dict get $sources $net] {
    lassign $point layer x y
    if {$layer ne "M9"} {
      stop "source of $net on $layer, but the solver feeds the top layer (M9)"
    }
    puts $vsrc "$x,$y,$source_size,$volts"
    incr source_count
  }
  close $vsrc

  set voltage_file $work/$net.voltage.csv
  file delete -force $voltage_file
  if {[catch {tee -variable report [list analyze_power_grid -net $net -vsrc $vsrc_file -voltage_file $voltage_file]} message]} {
    item "drop/$net" 0 "solver error: $message"
    continue
  }
  if {![regexp "Worstcase IR drop:\\s*($number)" $report -> solver_drop]} {
    item "drop/$net" 0 "no worst-case drop in the solver's report"
    continue
  }

  # worst instance pin
  set worst_drop -1.0
  set worst_place ""
  # A block's pin has one row, placed at the block's centre.
  set rows [split [string trim [read_text $voltage_file]] "\n"]
  if {[lindex $rows 0] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    stop "unexpected header in $voltage_file"
  }
  foreach row [lrange $rows 1 end] {
    set fields [split $row ","]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      stop "unparsed line in $voltage_file: $row"
    }
    lassign $fields inst pin layer x y node_volts
    set drop [expr {abs($volts - $node_volts)}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst_place "$inst $pin ($x, $y)"
    }
  }
  if {$worst_drop < 0} {
    stop "no nodes in $voltage_file"
  }

  # The verdict takes the larger of the solver's worst node and the worst
  # instance pin, because the solver prints its figure to three digits.
  set drop_mv [expr {max($solver_drop, $worst_drop) * 1e3}]
  set drop_pct [expr {$drop_mv / ($supply_volts * 1e3) * 100}]
  item "drop/$net" [expr {$drop_pct <= $limit_pct}] [format \
    "%.2f %% (at most %.1f), %.1f mV, worst pin %.1f mV at %s, fed at %d points" \
    $drop_pct $limit_pct $drop_mv [expr {$worst_drop * 1e3}] $worst_place $source_count]
}

puts "top ir estimate: $failures failed"
if {$failures > 0} {
  exit 1
}
