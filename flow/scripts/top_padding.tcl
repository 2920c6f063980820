# padding ahead of fanouts, for the tree stage (top_post_cts.tcl) and the
# repair on sign-off's parasitics (routed_eco.tcl); the caller sets
# ::hold_aim, the hold slack that padding aims for. Each net whose loads
# move onto a chain is listed in ::pad_touched. With ::pad_estimate at 0,
# placement estimates are not made between levels, so that a routed
# layout's extracted parasitics stay on the nets that did not change.
# ::pad_setup_keep, the setup slack that a padded leg keeps, is
# TOP_PAD_SETUP_KEEP unless the caller sets it.
if {![info exists ::pad_estimate]} {
  set ::pad_estimate 1
}
if {![info exists ::pad_setup_keep]} {
  set ::pad_setup_keep $::env(TOP_PAD_SETUP_KEEP)
}
set ::pad_touched {}
proc pin_slacks {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  list [get_property $pin slack_min] [get_property $pin slack_max]
}
proc pad_loads {net name loads cells} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(TOP_PAD_CELL)]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set driver [lindex $loads 0]
  }
  lassign [[$driver getInst] getLocation] x y
  lappend ::pad_touched $net
  # a held net (see top_post_cts.tcl) is released for the edit, and its
  # chain is held with it
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set upstream $net
  for {set cell 0} {$cell < $cells} {incr cell} {
    set pad [odb::dbInst_create $block $master ${name}_$cell]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $upstream
    set upstream [odb::dbNet_create $block ${name}_${cell}_net]
    [$pad findITerm Y] connect $upstream
  }
  foreach iterm $loads {
    # an earlier chain's cell is held too
    set load [$iterm getInst]
    set load_held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $upstream
    $load setDoNotTouch $load_held
  }
  if {$held} {
    $net setDoNotTouch 1
    foreach cell [get_cells ${name}_*] {
      [[[$block findInst [get_full_name $cell]] findITerm Y] getNet] setDoNotTouch 1
    }
  }
  # the chain stands in its loads' region, if they have one
  set group [[[lindex $loads 0] getInst] getGroup]
  if {$group ne "NULL"} {
    foreach cell [get_cells ${name}_*] {
      $group addInst [$block findInst [get_full_name $cell]]
    }
  }
  set_dont_touch [get_cells ${name}_*]
}
proc pad_level {nets prefix} {
  set plans {}
  set next {}
  foreach net $nets {
    set chains {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
      lassign [pin_slacks $iterm] hold setup
      if {$hold >= $::hold_aim} continue
      # cells at the fast corner's delay; setup keeps ::pad_setup_keep
      set need [expr {int(ceil(($::hold_aim - $hold) / $::env(TOP_PAD_CELL_FAST)))}]
      set room [expr {int(floor(($setup - $::pad_setup_keep) / $::env(TOP_PAD_CELL_SLOW)))}]
      set cells [expr {max(0, min($need, $room))}]
      if {$cells >= 1} {
        dict lappend chains $cells $iterm
      }
      # a load that its tightest leg keeps short of its need is followed
      # further, where its other legs may have more room
      if {$cells < $need} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    # loads that take the same number of cells share a chain
    dict for {cells loads} $chains {
      lappend plans [list $net $loads $cells]
    }
  }
  foreach plan $plans {
    lassign $plan net loads cells
    pad_loads $net ${prefix}_[incr ::pad_count] $loads $cells
  }
  if {[llength $plans] && $::pad_estimate} {
    estimate_parasitics -placement
  }
  list [llength $plans] [lsort -unique $next]
}
proc pad_from {nets prefix depths} {
  set chains 0
  for {set depth 0} {$depth < $depths && [llength $nets]} {incr depth} {
    lassign [pad_level $nets $prefix] count nets
    incr chains $count
  }
  return $chains
}
# nets behind the port buffers of the ports that match a pattern; the net
# between a pin and its port buffer stays as it is
proc port_nets {pattern} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set output [[$iterm getInst] getFirstOutput]
      if {[$iterm isInputSignal] && $output ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $nets
}
