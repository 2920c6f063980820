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
  set block [ord::get_db_block]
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
    set cells {}
    foreach pin [[$path path] pins] {
      if {[$pin is_top_level_port]} continue
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [lsearch -exact $cells $inst] >= 0} continue
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master] || [[$inst getMaster] isBlock]} continue
      lappend cells $inst
    }
    # from the start of the path
    foreach inst [lreverse $cells] {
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
