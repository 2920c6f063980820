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

# the worst setup slack over a cell's connected inputs
proc vt_pad_setup_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_max]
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

proc vt_pad {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set slower {SL L L R R R}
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
      while {[vt_pad_end_slack $end] < $::hold_aim} {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} break
        set next [dict get $slower $vt]
        if {$next eq $vt} break
        set twin [$db findMaster ${stem}$next]
        if {$twin eq "NULL"} break
        set before [vt_pad_end_slack $end]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $twin
        set setup [vt_pad_setup_slack $inst]
        if {[vt_pad_end_slack $end] <= $before || $setup eq "" || $setup < $::vt_setup_keep} {
          $inst swapMaster [$db findMaster $master]
          $inst setDoNotTouch $held
          break
        }
        $inst setDoNotTouch $held
        incr swaps
      }
      if {[vt_pad_end_slack $end] >= $::hold_aim} break
    }
    if {[vt_pad_end_slack $end] < $::hold_aim} {
      incr short
    }
  }
  puts "hold by threshold: $ends ends under the aim, $swaps cells to a higher threshold, $short ends still short"
  return $swaps
}
