set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set strip [expr {round(6.0 * $dbu)}]

# chain order
# The chain starts at scan_in on the inner edge, runs through the upper
# half in strips from east to west, and returns through the lower half
# from west to east, so that it ends next to scan_out.
set upper {}
set lower {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {([$die xMax] - $x) / $strip}]
  if {$y >= $middle} {
    lappend upper [list $column $y $inst]
  } else {
    lappend lower [list $column $y $inst]
  }
}

proc serpentine {flops east_to_west} {
  set order {}
  set columns [lsort -integer -unique [lmap flop $flops {lindex $flop 0}]]
  if {!$east_to_west} {
    set columns [lreverse $columns]
  }
  set upward 1
  foreach column $columns {
    set members [lsearch -all -inline -index 0 -integer $flops $column]
    set members [lsort -integer -index 1 [expr {$upward ? "-increasing" : "-decreasing"}] $members]
    foreach member $members {
      lappend order [lindex $member 2]
    }
    set upward [expr {!$upward}]
  }
  return $order
}
set chain [concat [serpentine $upper 1] [serpentine $lower 0]]
if {[llength $chain] == 0} {
  utl::error FLW 920 "no scan flops to stitch"
}

# stitch
set low [$block findNet scan_tie_low]
set previous [[$block findBTerm scan_in] getNet]
foreach inst $chain {
  set shift_in [$inst findITerm SI]
  $shift_in disconnect
  $shift_in connect $previous
  set previous [[$inst findITerm QN] getNet]
}

# lockup latch
# The chain ends in a latch that is open while the clock is low, so that
# the next partition's chain, on another clock tap, samples it without a
# hold race.
set last [lindex $chain end]
regexp {_ASAP7_75t_[A-Z]+$} [[$last getMaster] getName] suffix
set latch [odb::dbInst_create $block [$db findMaster "DLLx1$suffix"] scan_lockup_latch]
[$latch findITerm D] connect $previous
[$latch findITerm CLK] connect [[$block findBTerm clk] getNet]
$latch setLocation {*}[$last getLocation]
$latch setPlacementStatus PLACED

# scan_out leaves its tie-off for the latch
set out_net [[$block findBTerm scan_out] getNet]
foreach iterm [$out_net getITerms] {
  set cell [$iterm getInst]
  if {![string match TIE* [[$cell getMaster] getName]]} {
    utl::error FLW 922 "scan_out is read or driven by [$cell getName], not by a tie cell alone"
  }
  odb::dbInst_destroy $cell
}
[$latch findITerm Q] connect $out_net

# the tie-off of the shift inputs is no longer read
if {$low ne "NULL" && [llength [$low getITerms]] == 1} {
  set cell [[lindex [$low getITerms] 0] getInst]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $low
}
global_connect
utl::info FLW 921 "stitched [llength $chain] scan flops from scan_in to scan_out through [$latch getName]"
