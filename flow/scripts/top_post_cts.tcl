# constraints against the built tree
# Port budgets now count from the spine registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc slow_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at $pin"
  }
  expr {($early + $late) / 2}
}

# spine branch delay
# Repeaters go in front of the spine branch and the divider's gate until
# the registers' mean arrival at the slow corner comes within half a
# repeater of the taps' mean plus the partition's own tree.
set block [ord::get_db_block]
set taps [lmap index {0 1 2 3 4 5 6 7} {slow_arrival u_part$index/clk}]
set target [expr {[tcl::mathop::+ {*}$taps] / 8.0 + $::env(TOP_PARTITION_INSERTION)}]
set branch [$block findInst htree_spine]
set delay_master [[ord::get_db] findMaster $::env(HTREE_DELAY_CELL)]
set step 20.0
set added 0
set mean [mean_clock_arrival clk slow]
unset_dont_touch [get_cells htree_spine]
while {$target - $mean > $step / 2} {
  if {$added == 60} {
    puts [format "WARNING: spine branch still %.1f ps early after %d repeaters" [expr {$target - $mean}] $added]
    break
  }
  set input [$branch findITerm A]
  set gate_clock [[$block findInst u_spine.u_divider.u_gate.u_icg] findITerm CLK]
  set upstream [$input getNet]
  set name htree_delay_$added
  set repeater [odb::dbInst_create $block $delay_master $name]
  lassign [$branch getLocation] x y
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  [$repeater findITerm A] connect $upstream
  set link [odb::dbNet_create $block ${name}_net]
  $link setSigType CLOCK
  [$repeater findITerm Y] connect $link
  $input disconnect
  $input connect $link
  $gate_clock disconnect
  $gate_clock connect $link
  set_dont_touch [get_cells $name]
  estimate_parasitics -placement
  set before $mean
  set mean [mean_clock_arrival clk slow]
  set step [expr {max(5.0, $mean - $before)}]
  incr added
}
set_dont_touch [get_cells htree_spine]
puts [format "spine branch: %d repeaters, registers at %.1f ps, taps at %.1f ps, aim %.1f ps" \
  $added $mean [expr {$target - $::env(TOP_PARTITION_INSERTION)}] $target]

# timing repair against the tree
repair_timing_helper
detailed_placement
check_placement -verbose
