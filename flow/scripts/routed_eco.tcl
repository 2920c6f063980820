# timing repair on sign-off's parasitics, after the routed repair
# The routed repair extracts with the router's own engine, which reads the
# H-tree's north half about 7 ps faster at the slow corner than the open
# extractor that sign-off runs (runs 042 and 043), so it pads and sizes for
# the wrong rows. Each round here writes the routed layout as DEF, extracts
# it in OpenROAD as flow/scripts/extract_routed.tcl does, times it on that
# SPEF at both corners, pads the tp_flush_ready cones leg by leg as the
# tree stage does (top_padding.tcl; the repair holds those nets), repairs
# the other ends' hold and setup with cells left in place, and routes the
# changes. Rounds stop once both corners meet their margins or a round
# gains nothing; the threshold and size steps of top_vt_pad.tcl follow.
# Settings: ROUTED_ECO_ROUNDS, ROUTED_ECO_HOLD_MARGIN, ROUTED_ECO_SETUP_MARGIN,
# ROUTED_ECO_PAD_SETUP_KEEP, ROUTED_ECO_PAD_DEPTH and the ROUTED_ECO_ settings
# of the steps after the rounds (flow/kaikoura_pst/config.mk).

proc routed_eco_extract {name} {
  set def $::env(RESULTS_DIR)/$name.def
  set spef $::env(RESULTS_DIR)/$name.spef
  write_def $def
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$def EXTRACT_RULES=$::env(RCX_RULES) \
    EXTRACT_RC=$::env(PLATFORM_DIR)/setRC.tcl EXTRACT_SPEF=$spef \
    $::env(ROUTED_ECO_EXTRACTOR) -exit -no_splash -threads $::env(NUM_CORES) \
    $::env(ROUTED_ECO_EXTRACT_TCL) > $::env(LOG_DIR)/$name.extract.log 2>@1
  read_spef $spef
  file delete $def $spef
  # the constraints choose their reference registers by the clock's
  # arrivals, which these parasitics move
  read_sdc $::env(ROUTED_REPAIR_SDC)
  set_propagated_clock [all_clocks]
}

proc routed_eco_worst {side scene} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack]
  if {![llength $paths]} { error "routed_eco.tcl: no $side path at $scene" }
  sta::time_sta_ui [[lindex $paths 0] slack]
}

# prints the worst setup and hold of each corner; returns the printed line
# and the worst setup and hold over the corners
proc routed_eco_report {name} {
  set line "$name:"
  set setups {}
  set holds {}
  foreach scene [lmap corner [sta::scenes] {$corner name}] {
    lappend setups [routed_eco_worst max $scene]
    lappend holds [routed_eco_worst min $scene]
    append line [format " %s setup %.1f hold %.1f" $scene [lindex $setups end] [lindex $holds end]]
  }
  puts "ECO $line"
  list $line [tcl::mathfunc::min {*}$setups] [tcl::mathfunc::min {*}$holds]
}

# Room for padding on the ready legs. A leg short of hold at FF whose setup
# at SS is too short for one padding cell can't be padded, and a higher
# threshold gives it hold of a quarter or less of the setup that it costs
# (runs/046). A lower threshold gives two and a half to five times as much
# setup as the hold that it takes, so each cell of the leg's worst hold path
# from the pin on takes its SLVT twin, kept where the end's setup grows,
# until the setup takes as many padding cells as the hold then needs, and
# pad_from pads it. Returns the number of swaps.
proc routed_eco_room {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swaps 0
  set ends 0
  set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1000 \
               -endpoint_path_count 1 -slack_max $::hold_aim]
  if {[llength $paths] >= 1000} {
    utl::warn FLW 946 "padding room: the search stops at 1000 ends under the aim, and ends beyond them are left as they are"
  }
  foreach path $paths {
    # the data part of the path, from a ready pin on (the path lists its
    # pins from the end back)
    set started 0
    set end [$path pin]
    set cells {}
    foreach pin [lreverse [[$path path] pins]] {
      if {[$pin is_top_level_port]} {
        set started [string match tp_flush_ready* [get_full_name $pin]]
        continue
      }
      if {!$started} continue
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [lsearch -exact $cells $inst] >= 0} continue
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master] || [[$inst getMaster] isBlock]} continue
      lappend cells $inst
    }
    if {!$started} continue
    set counted 0
    foreach inst $cells {
      set hold [get_property $end slack_min]
      set setup [get_property $end slack_max]
      set need [expr {int(ceil(($::hold_aim - $hold) / $::env(TOP_PAD_CELL_FAST)))}]
      if {$hold >= $::hold_aim || $setup - $::pad_setup_keep >= $need * $::env(TOP_PAD_CELL_SLOW)} break
      if {!$counted} {
        incr ends
        set counted 1
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt] || $vt eq "SL"} continue
      set twin [$db findMaster ${stem}SL]
      if {$twin eq "NULL"} continue
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster $twin
      if {[get_property $end slack_max] <= $setup} {
        $inst swapMaster [$db findMaster $master]
      } else {
        incr swaps
      }
      $inst setDoNotTouch $held
    }
  }
  puts "padding room: $ends ready legs without room for padding, $swaps cells to SLVT"
  return $swaps
}

set eco_hold $::env(ROUTED_ECO_HOLD_MARGIN)
set ::hold_aim $eco_hold
set ::pad_estimate 0
set ::pad_setup_keep $::env(ROUTED_ECO_PAD_SETUP_KEEP)
source [file join [file dirname [info script]] top_padding.tcl]
set eco_setup $::env(ROUTED_ECO_SETUP_MARGIN)
set eco_last ""
for {set round 1} {$round <= $::env(ROUTED_ECO_ROUNDS)} {incr round} {
  routed_eco_extract 5_3_eco_$round
  lassign [routed_eco_report "round $round before"] line setup hold
  if {$hold >= $eco_hold && $setup >= $eco_setup} {
    puts "ECO round $round: both corners meet the margins"
    break
  }
  # the figures without the round's name
  set figures [join [lrange [split $line :] 1 end] :]
  if {$figures eq $eco_last} {
    puts "ECO round $round: the last round changed nothing"
    break
  }
  set eco_last $figures
  global_route -start_incremental
  set ::pad_count 0
  set ::pad_touched {}
  routed_eco_room
  set chains [pad_from [port_nets tp_flush_ready*] pad_eco${round} $::env(ROUTED_ECO_PAD_DEPTH)]
  puts "ECO round $round: $chains padding chains on the tp_flush_ready nets"
  repair_timing -hold -hold_margin $eco_hold -skip_cell_moves -skip_last_gasp
  repair_timing -setup -setup_margin $eco_setup -skip_cell_moves -skip_last_gasp
  detailed_placement
  # the nets whose loads moved onto a chain are routed anew
  foreach net [lsort -unique $::pad_touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  global_connect
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt
}
routed_eco_extract 5_3_eco_final
lassign [routed_eco_report "final"] line setup hold
# the ends still short of hold take higher thresholds on their paths, which
# moves no cell and no wire, so the same parasitics serve, and each swap's
# setup is read on them as sign-off reads it; a swap keeps
# ROUTED_ECO_VT_SETUP_KEEP of setup
source [file join [file dirname [info script]] top_vt_pad.tcl]
set ::vt_setup_keep $::env(ROUTED_ECO_VT_SETUP_KEEP)
if {$hold < $eco_hold} {
  vt_pad
  lassign [routed_eco_report "final after threshold swaps"] line setup hold
}
# the tag-pipe outputs' hold for flat timing, by threshold too
set ::vt_output_aim $::env(ROUTED_ECO_OUTPUT_HOLD_AIM)
if {[vt_pad_outputs $::env(ROUTED_ECO_OUTPUT_HOLD_PORTS)]} {
  lassign [routed_eco_report "final after output threshold swaps"] line setup hold
}
# the ends still short of setup take lower thresholds, where their hold
# allows
set ::setup_aim $eco_setup
if {$setup < $eco_setup && [vt_relax_setup]} {
  lassign [routed_eco_report "final after setup threshold swaps"] line setup hold
}
# the ends reached from the die inputs take lower thresholds up to their
# aims for flat timing, where their hold allows
if {[vt_relax_inputs $::env(ROUTED_ECO_INPUT_SETUP_AIMS) $::env(ROUTED_ECO_INPUT_HOLD_FLOOR)]} {
  lassign [routed_eco_report "final after input threshold swaps"] line setup hold
}
# the ends still short of hold take larger hold cells, with lower thresholds
# on their setup paths, and so do the tag-pipe outputs still short of their
# aim; the larger cells are legalized and their nets routed again
set ::output_size_aim $::env(ROUTED_ECO_OUTPUT_SIZE_AIM)
global_route -start_incremental
set sized [lsort -unique [concat [size_pad] [size_pad_outputs $::env(ROUTED_ECO_OUTPUT_HOLD_PORTS)]]]
if {[llength $sized]} {
  detailed_placement
  foreach inst $sized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
global_route -end_incremental
if {[llength $sized]} {
  global_connect
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt
  routed_eco_extract 5_3_eco_sized
  routed_eco_report "final after hold cell sizes"
}

# The flow's own check times the router's extraction, on which the layout
# constraints take other reference registers, and there a few tag-pipe input
# legs read up to 7 ps less hold at FF than on the open extractor's
# parasitics. The ends under ROUTED_ECO_CHECK_HOLD_AIM on the router's
# extraction take higher thresholds too, each swap keeping
# ROUTED_ECO_VT_SETUP_KEEP of setup on that extraction, which reads setup
# lower than sign-off's on most paths; a swap moves no wire. On the open
# extractor's parasitics again, which take their own reference registers,
# a swap is taken back where a path through the cell keeps less than
# ROUTED_ECO_VT_SETUP_KEEP of setup.
set spef $::env(RESULTS_DIR)/5_3_eco_check.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
file delete $spef
read_sdc $::env(ROUTED_REPAIR_SDC)
set_propagated_clock [all_clocks]
set ::hold_aim $::env(ROUTED_ECO_CHECK_HOLD_AIM)
routed_eco_report "router's extraction"
set masters [vt_pad_masters]
if {[vt_pad]} {
  routed_eco_report "router's extraction after threshold swaps"
}
set changed [vt_pad_changed $masters]
set ::hold_aim $eco_hold
routed_eco_extract 5_3_eco_last
set undone {}
foreach change $changed {
  set setup [vt_pad_cell_slack [lindex $change 0] slack_max 0]
  if {$setup eq "" || $setup < $::vt_setup_keep} {
    lappend undone $change
  }
}
vt_pad_undo $undone
puts "router's extraction: [llength $changed] cells to a higher threshold, [llength $undone] taken back for setup on the open extractor's parasitics"
routed_eco_report "last"
