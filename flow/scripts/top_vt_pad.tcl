# hold by threshold, after the routed repair's last round
# A padded tp_flush_ready leg can keep less setup at SS than one more pad
# cell takes (a BUFx2 in SLVT adds about 19 ps at SS for 11 ps at FF), so
# the rounds end a few picoseconds short of hold at FF with 15 to 20 ps of
# setup left on the leg. Here each end that still misses the hold aim at
# the fast corner is walked from the start of its path (a path lists its
# pins from the end back, and the walk takes them in reverse): each cell
# on the path takes its twin of the next higher threshold (SLVT to LVT to
# RVT, same size and footprint, so nothing moves or is routed again), and
# keeps it where the end's hold grows and every path through the cell keeps
# ::vt_setup_keep of setup at the slow corner; else it goes back. The
# caller sets ::hold_aim and ::vt_setup_keep.

# the worst slack on a side (slack_max or slack_min) over a cell's connected
# inputs, and over its outputs too where outputs is 1; clock pins are left out
proc vt_pad_cell_slack {inst side outputs} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {!([$iterm isInputSignal] || ($outputs && [$iterm isOutputSignal]))} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $side]
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc vt_pad_end_slack {end} {
  get_property $end slack_min
}

# the cells of a path from its end back (a path lists its pins from the end),
# without registers, latches, clock gates and blocks
proc vt_pad_path_cells {path} {
  set block [ord::get_db_block]
  set cells {}
  foreach pin [[$path path] pins] {
    if {[$pin is_top_level_port]} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [lsearch -exact $cells $inst] >= 0} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master] || [[$inst getMaster] isBlock]} continue
    lappend cells $inst
  }
  return $cells
}

# Raises a cell's threshold a step at a time while the end's hold (a pin or
# a port) is under aim: a step is kept where the end's hold grows and the
# cell's inputs keep ::vt_setup_keep of setup; with guard at 1 its outputs
# must keep that setup too, and the hold at its inputs must stay at
# ::hold_aim or where it was. Returns the number of steps kept.
proc vt_pad_raise {inst end aim guard} {
  set db [ord::get_db]
  set slower {SL L L R R R}
  set swaps 0
  while {[vt_pad_end_slack $end] < $aim} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} break
    set next [dict get $slower $vt]
    if {$next eq $vt} break
    set twin [$db findMaster ${stem}$next]
    if {$twin eq "NULL"} break
    set before [vt_pad_end_slack $end]
    set input_hold [expr {$guard ? [vt_pad_cell_slack $inst slack_min 0] : ""}]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $twin
    set setup [vt_pad_cell_slack $inst slack_max $guard]
    set hold_kept 1
    if {$input_hold ne ""} {
      set hold_kept [expr {[vt_pad_cell_slack $inst slack_min 0] >= min($input_hold, $::hold_aim)}]
    }
    if {[vt_pad_end_slack $end] <= $before || $setup eq "" || $setup < $::vt_setup_keep || !$hold_kept} {
      $inst swapMaster [$db findMaster $master]
      $inst setDoNotTouch $held
      break
    }
    $inst setDoNotTouch $held
    incr swaps
  }
  return $swaps
}

proc vt_pad {} {
  set swaps 0
  set ends 0
  set short 0
  set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1000 \
               -endpoint_path_count 1 -slack_max $::hold_aim]
  if {[llength $paths] >= 1000} {
    utl::warn FLW 945 "hold by threshold: the search stops at 1000 ends under the aim, and ends beyond them are left as they are"
  }
  foreach path $paths {
    set end [$path pin]
    if {[vt_pad_end_slack $end] >= $::hold_aim} continue
    incr ends
    # from the start of the path
    foreach inst [lreverse [vt_pad_path_cells $path]] {
      incr swaps [vt_pad_raise $inst $end $::hold_aim 0]
      if {[vt_pad_end_slack $end] >= $::hold_aim} break
    }
    if {[vt_pad_end_slack $end] < $::hold_aim} {
      incr short
    }
  }
  puts "hold by threshold: $ends ends under the aim, $swaps cells to a higher threshold, $short ends still short"
  return $swaps
}

# Hold at the tag-pipe outputs for flat timing. Flat timing counts the die
# pins' budgets from the mean of both levels, which at FF comes about 55 ps
# after the top's own mean that the layout constraints count from (runs/047),
# so the flush outputs meet hold at the top but not flat, while their setup
# at SS has 36 ps or more to spare. Each output that matches the pattern and
# has less hold at FF than ::vt_output_aim is walked from the port back to
# its launching register, which is included: each cell takes the twin of the
# next higher threshold, and keeps it where the output's hold grows, every
# path through the cell, on its inputs and its outputs, keeps ::vt_setup_keep
# of setup, and the hold at its inputs (a register's setup and hold times
# change with it) stays at ::hold_aim or where it was; else it goes back.
# Returns the number of swaps.
proc vt_pad_outputs {pattern} {
  set block [ord::get_db_block]
  set swaps 0
  set ends 0
  set short 0
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] ne "output"} continue
    set hold [get_property $port slack_min]
    if {![string is double -strict $hold] || $hold >= $::vt_output_aim} continue
    incr ends
    set path [lindex [find_timing_paths -path_delay min -to $port] 0]
    # the data cells from the port back to the launching register (a path
    # lists its pins from the end back)
    set cells {}
    foreach pin [[$path path] pins] {
      if {[$pin is_top_level_port]} continue
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [lsearch -exact $cells $inst] >= 0} continue
      lappend cells $inst
      if {[regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} break
    }
    foreach inst $cells {
      incr swaps [vt_pad_raise $inst $port $::vt_output_aim 1]
      if {[vt_pad_end_slack $port] >= $::vt_output_aim} break
    }
    if {[get_property $port slack_min] < $::vt_output_aim} {
      incr short
    }
  }
  puts "output hold by threshold: $ends outputs under [format %.1f $::vt_output_aim] ps, $swaps cells to a higher threshold, $short outputs still short"
  return $swaps
}

# A master swap recorded in the list that changes names, as {inst master}
# with the master it replaced, so that vt_pad_undo can take it back.
proc vt_pad_swap {inst master changes} {
  upvar $changes undo
  lappend undo [list $inst [[$inst getMaster] getName]]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $held
}

proc vt_pad_undo {changes} {
  foreach change [lreverse $changes] {
    lassign $change inst master
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch $held
  }
}

# The master of every cell, as {inst master} pairs, and those pairs whose
# cell has another master since, which vt_pad_undo takes back.
proc vt_pad_masters {} {
  lmap inst [[ord::get_db_block] getInsts] {list $inst [[$inst getMaster] getName]}
}

proc vt_pad_changed {masters} {
  lmap pair $masters {
    if {[[[lindex $pair 0] getMaster] getName] eq [lindex $pair 1]} continue
    set pair
  }
}

# Lowers a cell's threshold a step at a time while the end's setup is under
# aim: a step is kept where the end's setup grows and the hold on every pin of
# the cell stays at ::hold_aim or where it was, and with end_hold at 1 where
# the end's own hold stays at ::hold_aim too. Kept swaps are recorded in the
# list that changes names. Returns the number of steps kept.
proc vt_pad_lower {inst end aim end_hold changes} {
  upvar $changes undo
  set faster {R L L SL SL SL}
  set swaps 0
  while {[get_property $end slack_max] < $aim} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> stem vt]} break
    set next [dict get $faster $vt]
    if {$next eq $vt || [[ord::get_db] findMaster ${stem}$next] eq "NULL"} break
    set before [get_property $end slack_max]
    set hold [vt_pad_cell_slack $inst slack_min 1]
    if {$hold eq ""} break
    vt_pad_swap $inst ${stem}$next undo
    set hold_after [vt_pad_cell_slack $inst slack_min 1]
    if {[get_property $end slack_max] <= $before || $hold_after eq "" || $hold_after < min($hold, $::hold_aim)
        || ($end_hold && [get_property $end slack_min] < $::hold_aim)} {
      vt_pad_undo [list [lindex $undo end]]
      set undo [lrange $undo 0 end-1]
      break
    }
    incr swaps
  }
  return $swaps
}

# Gives a cell another master for the end's hold: the swap is kept where the
# end's hold grows and, with setup_guard at 1, every pin of the cell keeps
# ::vt_setup_keep of setup, and is then recorded in the list that changes
# names; else it goes back. Returns 1 where it is kept.
proc vt_pad_hold_swap {inst master end setup_guard changes} {
  upvar $changes undo
  set before [get_property $end slack_min]
  vt_pad_swap $inst $master undo
  set setup_short 0
  if {$setup_guard} {
    set setup [vt_pad_cell_slack $inst slack_max 1]
    set setup_short [expr {$setup eq "" || $setup < $::vt_setup_keep}]
  }
  if {[get_property $end slack_min] <= $before || $setup_short} {
    vt_pad_undo [list [lindex $undo end]]
    set undo [lrange $undo 0 end-1]
    return 0
  }
  return 1
}

# Gives a hold cell (HB1xp67 to HB3xp67) the next larger size a step at a
# time while the end's hold is under aim, each step as vt_pad_hold_swap keeps
# it.
proc vt_pad_enlarge {inst end aim setup_guard changes} {
  upvar $changes undo
  while {[get_property $end slack_min] < $aim} {
    if {![regexp {^HB([1-3])xp67_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} break
    if {![vt_pad_hold_swap $inst HB[expr {$size + 1}]xp67_ASAP7_75t_$vt $end $setup_guard undo]} break
  }
}

# Setup by threshold, the mirror of vt_pad. A round's setup repair is taken
# back whole where its timing in full ends worse than it began, so a few ends
# can stay a picosecond or two short of setup at SS while their hold at FF has
# ten or more to spare (the tag-pipe inputs behind their hold cells, a
# partition's scan_out into a strip's flop). Each end under ::setup_aim is
# walked from the end back, and each cell takes lower thresholds
# (vt_pad_lower: RVT to LVT to SLVT, same footprint). Returns the number of
# swaps.
# Walks each setup path whose end is under aim from the end back, each cell
# taking lower thresholds (vt_pad_lower, with end_hold as there) until the
# end reaches aim. Returns {ends swaps short}: the ends under aim, the swaps
# kept and the ends still under aim.
proc vt_relax_paths {paths aim end_hold} {
  set swaps 0
  set ends 0
  set short 0
  foreach path $paths {
    set end [$path pin]
    if {[get_property $end slack_max] >= $aim} continue
    incr ends
    set changes {}
    foreach inst [vt_pad_path_cells $path] {
      incr swaps [vt_pad_lower $inst $end $aim $end_hold changes]
      if {[get_property $end slack_max] >= $aim} break
    }
    if {[get_property $end slack_max] < $aim} {
      incr short
    }
  }
  list $ends $swaps $short
}

proc vt_relax_setup {} {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 \
               -endpoint_path_count 1 -slack_max $::setup_aim]
  if {[llength $paths] >= 1000} {
    utl::warn FLW 947 "setup by threshold: the search stops at 1000 ends under the aim, and ends beyond them are left as they are"
  }
  lassign [vt_relax_paths $paths $::setup_aim 0] ends swaps short
  puts "setup by threshold: $ends ends under the aim, $swaps cells to a lower threshold, $short ends still short"
  return $swaps
}

# Hold by the size of the hold cells. An end whose path is already all RVT
# can still miss hold at FF by a picosecond or two with 15 ps or more of setup
# at SS, less than one more hold cell takes (an HB1xp67 in RVT adds about
# 13 ps at FF and 35 ps at SS). A larger hold cell adds about 9 ps at FF for
# 19 ps at SS, and a lower threshold on another cell of the path gives back
# about three times as much setup as the hold that it takes, so together they
# move the end by less than a cell. Each end under ::hold_aim takes the next
# larger hold cell on its path, from the end back, while its hold grows; where
# its setup then falls under ::vt_setup_keep, the cells of its worst setup
# path take lower thresholds, each kept where the setup grows and the end's
# hold stays at the aim. An end that ends short of either keeps nothing.
# The larger cells overlap their neighbours until the caller legalizes them.
# Returns the cells whose master changed.
proc size_pad {} {
  set changed {}
  set ends 0
  set met 0
  set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1000 \
               -endpoint_path_count 1 -slack_max $::hold_aim]
  foreach path $paths {
    set end [$path pin]
    set start_hold [get_property $end slack_min]
    if {$start_hold >= $::hold_aim} continue
    incr ends
    set changes {}

    # larger hold cells
    foreach inst [vt_pad_path_cells $path] {
      vt_pad_enlarge $inst $end $::hold_aim 0 changes
      if {[get_property $end slack_min] >= $::hold_aim} break
    }

    # setup back by lower thresholds on the worst setup path
    if {[llength $changes] && [get_property $end slack_max] < $::vt_setup_keep} {
      set setup_path [lindex [find_timing_paths -path_delay max -to $end] 0]
      foreach inst [vt_pad_path_cells $setup_path] {
        vt_pad_lower $inst $end $::vt_setup_keep 1 changes
        if {[get_property $end slack_max] >= $::vt_setup_keep} break
      }
    }

    # every changed cell keeps the setup on its pins
    set kept [expr {[llength $changes] && [get_property $end slack_min] > $start_hold \
                      && [get_property $end slack_max] >= $::vt_setup_keep}]
    foreach change $changes {
      set setup [vt_pad_cell_slack [lindex $change 0] slack_max 1]
      if {$setup eq "" || $setup < $::vt_setup_keep} {
        set kept 0
      }
    }
    if {!$kept} {
      vt_pad_undo $changes
      continue
    }
    if {[get_property $end slack_min] >= $::hold_aim} {
      incr met
    }
    foreach change $changes {
      lappend changed [lindex $change 0]
    }
  }
  set changed [lsort -unique $changed]
  puts "hold by cell size: $ends ends under the aim, [llength $changed] cells changed, $met ends met"
  return $changed
}

# Makes a port buffer (BUFx2 and up) the hold cell HB1xp67 of the same
# threshold, the same function with more delay, as vt_pad_hold_swap keeps it.
proc vt_pad_hold_cell {inst end setup_guard changes} {
  upvar $changes undo
  if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} return
  vt_pad_hold_swap $inst HB1xp67_ASAP7_75t_$vt $end $setup_guard undo
}

# The tag-pipe outputs under ::output_size_aim take larger hold cells from
# the port back, while the output's hold grows and every pin of the cell
# keeps ::vt_setup_keep of setup; a port buffer that is a plain buffer (as
# on some tp_upd_ready outputs, behind the inverter of their register's QN)
# first becomes a hold cell. This reaches the outputs whose launching
# register has too little setup on its other paths to take a higher
# threshold, and it changes no clock pin, so its aim can stand above the
# threshold step's. Returns the cells changed.
proc size_pad_outputs {pattern} {
  set changed {}
  set ends 0
  set short 0
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] ne "output"} continue
    set hold [get_property $port slack_min]
    if {![string is double -strict $hold] || $hold >= $::output_size_aim} continue
    incr ends
    set path [lindex [find_timing_paths -path_delay min -to $port] 0]
    set changes {}
    set cells [vt_pad_path_cells $path]
    if {[llength $cells]} {
      vt_pad_hold_cell [lindex $cells 0] $port 1 changes
    }
    foreach inst $cells {
      vt_pad_enlarge $inst $port $::output_size_aim 1 changes
      if {[get_property $port slack_min] >= $::output_size_aim} break
    }
    foreach change $changes {
      lappend changed [lindex $change 0]
    }
    if {[get_property $port slack_min] < $::output_size_aim} {
      incr short
    }
  }
  set changed [lsort -unique $changed]
  puts "output hold by cell size: $ends outputs under [format %.1f $::output_size_aim] ps, [llength $changed] cells changed, $short outputs still short"
  return $changed
}

# Setup of the die inputs for flat timing. Flat timing counts the die pins'
# budgets from the mean clock arrival of both levels, which at SS comes
# later than the top's own mean that the layout constraints count from, so
# an input that meets setup at the top by a picosecond misses it flat by
# the difference (about 37 ps on the tag-pipe inputs and 44 ps on
# core_flush_ack in make flat at 2c8adf8). Each end reached from an input
# that matches a pattern of aims ({pattern aim ...}) and has less setup at
# SS than the pattern's aim takes lower thresholds on its path
# (vt_relax_paths), kept where the end's setup grows, the end's hold stays at
# floor and the hold on every pin of the cell stays at floor or where it was.
# Returns the number of swaps.
proc vt_relax_inputs {aims floor} {
  set kept_aim $::hold_aim
  set ::hold_aim $floor
  set swaps 0
  set ends 0
  set short 0
  foreach {pattern aim} $aims {
    set ports [lsearch -all -inline -glob [lmap port [all_inputs] {get_full_name $port}] $pattern]
    if {![llength $ports]} continue
    set paths [find_timing_paths -from [get_ports $ports] -path_delay max -sort_by_slack \
                 -group_path_count 1000 -endpoint_path_count 1 -slack_max $aim]
    if {[llength $paths] >= 1000} {
      utl::warn FLW 948 "input setup by threshold: the search stops at 1000 ends under $aim ps from $pattern, and ends beyond them are left as they are"
    }
    lassign [vt_relax_paths $paths $aim 1] pattern_ends pattern_swaps pattern_short
    incr ends $pattern_ends
    incr swaps $pattern_swaps
    incr short $pattern_short
  }
  set ::hold_aim $kept_aim
  puts "input setup by threshold: $ends ends under their aims, $swaps cells to a lower threshold, $short ends still short"
  return $swaps
}
