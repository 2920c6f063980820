set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set margin [expr {round(0.5 * $dbu)}]

proc plain {name} {
  string map {\\ {}} $name
}

# the strip's rows beside a partition, from the core's edge to the halo
proc strip_rows {partition} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set outline [$partition getBBox]
  set west [expr {[$outline xMin] - [$core xMin] < [$core xMax] - [$outline xMax]}]
  set x_low [$core xMin]
  set x_high [$core xMax]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [$outline yMin] || [$box yMax] > [$outline yMax]} continue
    if {$west && [$box xMin] == [$core xMin]} {
      set x_high [expr {min($x_high, [$box xMax])}]
    } elseif {!$west && [$box xMax] == [$core xMax]} {
      set x_low [expr {max($x_low, [$box xMin])}]
    }
  }
  if {$west} {
    return [list [$core xMin] $x_high]
  }
  return [list $x_low [$core xMax]]
}

proc region {name box members} {
  set block [ord::get_db_block]
  lassign $box x_low y_low x_high y_high
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}

# registers by name
set slices {}
set hops {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[regexp {^g_stage\[(\d+)\]\.u_stage\.} $name -> pipe]} {
    dict lappend slices $pipe $inst
  } elseif {[regexp {^u_spine\.hop_(left|right)_q\[} $name -> side]} {
    dict lappend hops $side $inst
  }
}
# slice logic
# Only the registers keep their names, so each slice's gates are found by
# what they touch: a gate whose nets reach the registers, die pins and
# partition pins of one pipe alone, or gates that do, belongs to that
# pipe's slice. Wide nets such as resets and the scan enable are left out.
proc pipe_of_pin {name} {
  if {[regexp {^tp_(upd|flush)_(valid|ready|data)\[(\d+)\]$} $name -> kind signal index]} {
    return [expr {$signal ne "data" ? $index : $index / ($kind eq "upd" ? 16 : 15)}]
  }
  if {[regexp {^u_part(\d)/(upd|flush)_(valid|ready|data|empty)\[(\d+)\]$} $name -> part kind signal index]} {
    return [expr {8 * $part + ($signal ne "data" ? $index : $index / ($kind eq "upd" ? 16 : 15))}]
  }
  return ""
}
set owner {}
dict for {pipe members} $slices {
  foreach inst $members {
    dict set owner $inst $pipe
  }
}
set pending {}
foreach inst [$block getInsts] {
  if {[dict exists $owner $inst] || [[$inst getMaster] getType] ne "CORE"} continue
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} continue
  lappend pending $inst
}
for {set pass 0} {$pass < 4} {incr pass} {
  set left {}
  foreach inst $pending {
    set found {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set others [$net getITerms]
      if {[llength $others] > 24} continue
      foreach bterm [$net getBTerms] {
        set pipe [pipe_of_pin [$bterm getName]]
        if {$pipe ne ""} { dict set found $pipe 1 }
      }
      foreach other $others {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {[dict exists $owner $peer]} {
          dict set found [dict get $owner $peer] 1
        } elseif {[[$peer getMaster] isBlock]} {
          set pipe [pipe_of_pin [$peer getName]/[[$other getMTerm] getName]]
          if {$pipe ne ""} { dict set found $pipe 1 }
        }
      }
    }
    if {[dict size $found] == 1} {
      set pipe [lindex [dict keys $found] 0]
      dict set owner $inst $pipe
      dict lappend slices $pipe $inst
    } else {
      lappend left $inst
    }
  }
  set pending $left
}

set pipes [lsort -integer [dict keys $slices]]
if {[llength $pipes] != 64 || [lindex $pipes 0] != 0 || [lindex $pipes end] != 63} {
  error "expected registers of the slices g_stage\[0\] to g_stage\[63\], found [dict size $slices] slices"
}
if {[lsort [dict keys $hops]] ne {left right}} {
  error "no hop registers u_spine.hop_left_q and u_spine.hop_right_q"
}

# slices
# Each slice stands in its strip between its pipe's die pins and the
# partition pins that face them, from the lowest to the highest of its pins.
# The placer keeps every other cell out of a region, so a lane along the
# die edge stays free for the port buffers, the padding and the repair's
# buffers; at 3 um it filled, and legalisation threw them into the spine.
set lane [expr {round(7.0 * $dbu)}]
foreach pipe $pipes {
  set partition [$block findInst u_part[expr {$pipe / 8}]]
  set y_low 1e12
  set y_high -1e12
  foreach bterm [$block getBTerms] {
    if {![regexp {^tp_(upd|flush)_(valid|ready|data)\[(\d+)\]$} [$bterm getName] -> kind signal index]} continue
    set width [expr {$signal ne "data" ? 1 : ($kind eq "upd" ? 16 : 15)}]
    if {$index / $width != $pipe} continue
    set box [$bterm getBBox]
    set y_low [expr {min($y_low, [$box yMin])}]
    set y_high [expr {max($y_high, [$box yMax])}]
  }
  if {$y_low > $y_high} {
    error "pipe $pipe has no placed tag-pipe ports"
  }
  lassign [strip_rows $partition] x_low x_high
  if {$x_low == [$core xMin]} {
    incr x_low $lane
  } else {
    incr x_high -$lane
  }
  set y_low [expr {max([$core yMin], $y_low - $margin)}]
  set y_high [expr {min([$core yMax], $y_high + $margin)}]
  region slice_$pipe [list $x_low $y_low $x_high $y_high] [dict get $slices $pipe]
}

# hop registers
# Each column's hop register stands in the end margin under the hop_out pins
# of the column's last partition, which it captures.
foreach {side last} {left u_part3 right u_part7} {
  set partition [$block findInst $last]
  set x_low 1e12
  set x_high -1e12
  foreach iterm [$partition getITerms] {
    if {![string match hop_out* [[$iterm getMTerm] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    set x_low [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
  }
  set reach [expr {round(4.0 * $dbu)}]
  set box [list [expr {$x_low - $reach}] [$core yMin] [expr {$x_high + $reach}] \
    [expr {[[$partition getBBox] yMin] - $dbu}]]
  region hop_$side $box [dict get $hops $side]
}

utl::info FLW 960 [format "regions: %d slices of %d cells, hop registers %d and %d" [dict size $slices] \
  [llength [concat {*}[dict values $slices]]] \
  [llength [dict get $hops left]] [llength [dict get $hops right]]]
