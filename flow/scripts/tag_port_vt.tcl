# input port paths in SLVT
# The tag-pipe and hop inputs carry a large hold margin, and the padding for
# it grows about 2.5 times from FF to SS in RVT against about 1.9 times in
# SLVT. An SLVT scan flop also needs about 15 ps less setup at SS. So every
# cell between such an input and its register, and the register, is swapped
# to its SLVT twin of the same size. The script runs after the clock tree and
# again before the routed repair, to catch the padding added in between.
# A caller names its own inputs in ::port_vt_inputs; the partition's tag-pipe
# and hop inputs are the default.

if {[info exists ::port_vt_inputs]} {
  set port_inputs $::port_vt_inputs
} else {
  set port_inputs {upd_valid* upd_data* flush_ready* flush_empty* hop_in*}
}
set ::port_depth 8

proc port_is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

# instances between an input and its registers, the registers too
proc port_cone {bterm} {
  set found {}
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return $found
  }
  set frontier [list $net]
  for {set level 0} {$level < $::port_depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $found [$inst getName]]} {
          continue
        }
        dict set found [$inst getName] $inst
        if {[port_is_register $inst]} {
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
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
set port_cells {}
foreach bterm [$block getBTerms] {
  set swapped_port 0
  foreach pattern $port_inputs {
    if {[string match $pattern [$bterm getName]]} {
      set swapped_port 1
      break
    }
  }
  if {$swapped_port} {
    set port_cells [dict merge $port_cells [port_cone $bterm]]
  }
}
if {[dict size $port_cells] == 0} {
  utl::error FLW 943 "no input port paths found"
}

set swapped 0
set no_twin 0
set no_suffix 0
dict for {name inst} $port_cells {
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
utl::info FLW 944 "input port paths: [dict size $port_cells] cells, $swapped swapped to SLVT, $no_twin without an SLVT twin, $no_suffix without a threshold suffix"
