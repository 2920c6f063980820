# tag-pipe port paths in SLVT
# A tag-pipe port's window is its setup slack at SS plus its hold slack at
# FF times what hold padding costs at SS for each picosecond that it gains
# at FF. SLVT cells slow down less from FF to SS than RVT ones (about 1.6
# times against 1.9 for a small buffer), and an SLVT scan flop needs about
# 20 ps of setup at SS against 35 ps in RVT, for the same hold. The timing
# repair sizes the cells that drive a path but never its capturing register.
# So every cell between a tag-pipe port and its register, and that register,
# is swapped to its SLVT twin of the same size and footprint. The script runs
# after the clock tree and again on the routed layout, where it also catches
# the padding that the repair after the tree added, before the routed repair
# pads what is left with SLVT buffers only.

set tag_inputs {upd_valid* upd_data* flush_ready* flush_empty*}
set tag_outputs {upd_ready* flush_valid* flush_data*}
set ::tag_depth 8

proc tag_is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

# instances between a port and the registers on its side, the registers too
proc tag_cone {bterm} {
  set found {}
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return $found
  }
  set frontier [list $net]
  for {set level 0} {$level < $::tag_depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$bterm getIoType] eq "INPUT"} {
          if {![$iterm isInputSignal]} {
            continue
          }
        } elseif {![$iterm isOutputSignal]} {
          continue
        }
        if {[dict exists $found [$inst getName]]} {
          continue
        }
        dict set found [$inst getName] $inst
        if {[tag_is_register $inst]} {
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] ne "SIGNAL"} {
            continue
          }
          if {[$bterm getIoType] eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

set block [ord::get_db_block]
set tag_cells {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set tag_port 0
  foreach pattern [concat $tag_inputs $tag_outputs] {
    if {[string match $pattern $name]} {
      set tag_port 1
      break
    }
  }
  if {$tag_port} {
    set tag_cells [dict merge $tag_cells [tag_cone $bterm]]
  }
}
if {[dict size $tag_cells] == 0} {
  utl::error FLW 940 "no tag-pipe port paths found"
}

set swapped 0
set no_twin 0
set no_suffix 0
dict for {name inst} $tag_cells {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
    incr no_suffix
    continue
  }
  if {$vt eq "SL"} {
    continue
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL"} {
    incr no_twin
    continue
  }
  $inst swapMaster $twin
  incr swapped
}
utl::info FLW 941 "tag-pipe port paths: [dict size $tag_cells] cells, $swapped swapped to SLVT, $no_twin without an SLVT twin, $no_suffix without a threshold suffix"
