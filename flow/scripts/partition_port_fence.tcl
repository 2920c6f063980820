set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(PORT_REGISTER_REACH) * $dbu)}]

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

# registers behind a port
# Inputs are followed forward and outputs backward through at most three
# cells of logic, which covers the skid buffer's ready decode.
proc port_registers {bterm} {
  set found {}
  set frontier [list [$bterm getNet]]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  for {set depth 0} {$depth < 3 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          dict set found [$inst getName] $inst
          continue
        }
        if {[[$inst getMaster] getType] ne "CORE"} {
          continue
        }
        foreach other [$inst getITerms] {
          set net [$other getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
          }
          if {$output ? [$other isInputSignal] : [$other isOutputSignal]} {
            lappend next $net
          }
        }
      }
    }
    set frontier $next
  }
  return [dict values $found]
}

# one fence for each group of pins
# A fence covers the pins of its group and reaches PORT_REGISTER_REACH into
# the core from their edge, so that the port registers stand within about
# 20 um of their pins and leave the budget inside to the logic.
proc fence {name bterms reach} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set registers {}
  set x_low 1e12
  set x_high -1e12
  set y_low 1e12
  set y_high -1e12
  foreach bterm $bterms {
    set box [$bterm getBBox]
    set x_low [expr {min($x_low, [$box xMin])}]
    set x_high [expr {max($x_high, [$box xMax])}]
    set y_low [expr {min($y_low, [$box yMin])}]
    set y_high [expr {max($y_high, [$box yMax])}]
    foreach inst [port_registers $bterm] {
      dict set registers [$inst getName] $inst
    }
  }
  set x_low [expr {max($x_low, [$core xMin])}]
  set x_high [expr {min($x_high, [$core xMax])}]
  set y_low [expr {max($y_low, [$core yMin])}]
  set y_high [expr {min($y_high, [$core yMax])}]
  if {$x_low == [$core xMin] && $x_high <= [$core xMin] + $reach} {
    set x_high [expr {[$core xMin] + $reach}]
  } elseif {$x_high == [$core xMax] && $x_low >= [$core xMax] - $reach} {
    set x_low [expr {[$core xMax] - $reach}]
  }
  if {$y_high == [$core yMax] && $y_low >= [$core yMax] - $reach} {
    set y_low [expr {[$core yMax] - $reach}]
  } elseif {$y_low == [$core yMin] && $y_high <= [$core yMin] + $reach} {
    set y_high [expr {[$core yMin] + $reach}]
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict values $registers] {
    $group addInst $inst
  }
  utl::info FLW 950 [format "%s: %d registers in %.1f x %.1f um" $name [dict size $registers] \
    [expr {($x_high - $x_low) / double([$block getDbUnitsPerMicron])}] \
    [expr {($y_high - $y_low) / double([$block getDbUnitsPerMicron])}]]
}

# tag-pipe fences on the outer edge, one a pipe
foreach pipe {0 1 2 3 4 5 6 7} {
  set bterms {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(upd|flush)_(valid|ready|empty)\[(\d+)\]$} $name -> kind signal index] && $index == $pipe} {
      lappend bterms $bterm
    } elseif {[regexp {^upd_data\[(\d+)\]$} $name -> bit] && $bit / 16 == $pipe} {
      lappend bterms $bterm
    } elseif {[regexp {^flush_data\[(\d+)\]$} $name -> bit] && $bit / 15 == $pipe} {
      lappend bterms $bterm
    }
  }
  fence tag_pipe_$pipe $bterms $reach
}

# hop fences on the north and south edges
foreach {name pattern} {hop_north hop_in* hop_south hop_out*} {
  set bterms {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend bterms $bterm
    }
  }
  fence $name $bterms $reach
}
