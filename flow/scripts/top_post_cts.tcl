# constraints against the built tree
# Port budgets now count from the top registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# tag-pipe input paths in SLVT
# Every cell between a tag-pipe input pin and its registers, and the
# registers, take their SLVT twins before the branches are set and the
# paths padded: the window of these paths between setup at SS and hold at
# FF is short, and in RVT the SS delay of a gate is up to 2.2 times its FF
# delay (in run 071 an RVT OR4x1 on tp_flush_ready's short leg fell in
# 52 ps at SS and rose in 9 ps at FF), in SLVT about 1.7 times, and an SLVT
# scan flop needs about 13 ps less setup at SS.
set ::port_vt_inputs {tp_upd_valid* tp_upd_data* tp_flush_ready*}
source [file join [file dirname [info script]] tag_port_vt.tcl]
estimate_parasitics -placement

# a clock's arrival at a pin, midway between early and late; empty where
# another clock or edge comes
proc arrival {pin scene {clock clk}} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

proc arrival_range {pins scene {clock clk}} {
  set values [lmap pin $pins {arrival $pin $scene $clock}]
  format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc mean_arrival {pins scene {clock clk}} {
  set values [lmap pin $pins {arrival $pin $scene $clock}]
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# a delay cell ahead of a branch buffer's input (or another cell's clock
# pin), in its place
proc insert_delay {buffer name {cell ""} {pin A}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [expr {$cell eq "" ? $::env(HTREE_DELAY_CELL) : $cell}]]
  set input [$buffer findITerm $pin]
  set repeater [odb::dbInst_create $block $master $name]
  lassign [$buffer getLocation] x y
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  [$repeater findITerm A] connect [$input getNet]
  set link [odb::dbNet_create $block ${name}_net]
  $link setSigType CLOCK
  [$repeater findITerm Y] connect $link
  $input disconnect
  $input connect $link
  set_dont_touch [get_cells $name]
  estimate_parasitics -placement
  return $link
}

# register clock pins by branch
set block [ord::get_db_block]
set spine_pins {}
set strip_pins {}
set divider_pins {}
set early_pattern "^([join $::env(TOP_EARLY_LEAF) |])"
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[string match u_part* $name]} continue
  if {[arrival $pin slow] eq ""} {
    if {[arrival $pin slow axi_clk] ne ""} {
      lappend divider_pins $pin
    }
    continue
  }
  if {[regexp {^g_stage\[(\d+)\]\.u_stage\.(.*)$} $name -> pipe register]} {
    set side [expr {$pipe / 32 == 0 ? "west" : "east"}]
    set leaf [expr {[regexp $early_pattern $register] ? "early" : "late"}]
    dict lappend strip_pins [list $side [expr {($pipe / 8) % 4}] $leaf] $pin
  } else {
    lappend spine_pins $pin
  }
}

# target
# Every branch of the top aims at the taps' mean plus the partition's own
# mean register arrival, at the slow corner.
set taps [lmap index {0 1 2 3 4 5 6 7} {arrival [get_pins u_part$index/clk] slow}]
set target [expr {[tcl::mathop::+ {*}$taps] / 8.0 + $::env(TOP_PARTITION_INSERTION)}]
set limit 60

# strip branches
# Delay cells go ahead of the late leaf until it comes TOP_STRIP_LEAF_OFFSET
# after the early leaf at the fast corner, within half a cell, and then
# ahead of the branch root until the branch's mean at the slow corner
# comes within half a cell of the target.
foreach side {west east} {
  for {set row 0} {$row < 4} {incr row} {
    set prefix htree_strip_${side}_$row
    set early [dict get $strip_pins [list $side $row early]]
    set late [dict get $strip_pins [list $side $row late]]
    set offset [expr {[mean_arrival $late fast] - [mean_arrival $early fast]}]
    set step 8.0
    set delays 0
    set buffer [$block findInst ${prefix}_late]
    unset_dont_touch [get_cells ${prefix}_late]
    while {$::env(TOP_STRIP_LEAF_OFFSET) - $offset > $step / 2 && $delays < $limit} {
      insert_delay $buffer ${prefix}_late_delay_$delays $::env(TOP_STRIP_DELAY_CELL)
      set before $offset
      set offset [expr {[mean_arrival $late fast] - [mean_arrival $early fast]}]
      set step [expr {max(3.0, $offset - $before)}]
      incr delays
    }
    set_dont_touch [get_cells ${prefix}_late]

    set pins [concat $early $late]
    set mean [mean_arrival $pins slow]
    set aim [expr {$target - $::env(TOP_STRIP_LEAD)}]
    set step 20.0
    set added 0
    set buffer [$block findInst ${prefix}_root]
    unset_dont_touch [get_cells ${prefix}_root]
    while {$aim - $mean > $step / 2 && $added < $limit} {
      insert_delay $buffer ${prefix}_delay_$added $::env(TOP_STRIP_DELAY_CELL)
      set before $mean
      set mean [mean_arrival $pins slow]
      set step [expr {max(5.0, $mean - $before)}]
      incr added
    }
    set_dont_touch [get_cells ${prefix}_root]
    puts [format "strip branch %s %d: %d late and %d common delay cells, late leaf %.1f ps after the early at FF, mean %.1f ps at SS, aim %.1f ps, early %.1f and late %.1f ps at FF" \
      $side $row $delays $added $offset $mean $aim [mean_arrival $early fast] [mean_arrival $late fast]]
    puts "  early leaf [arrival_range $early fast] ps, late leaf [arrival_range $late fast] ps at FF"
    if {abs($aim - $mean) > $step / 2 || $::env(TOP_STRIP_LEAF_OFFSET) - $offset > 6.0} {
      puts "WARNING: strip branch $side $row missed its aim"
    }
  }
}

# spine branch delay
# Delay cells go in front of the spine branch and the divider's gate until
# the spine registers' mean arrival at the slow corner comes within half a
# cell of the strips' aim, so that the spine's ports count from its own
# registers' clock.
set branch [$block findInst htree_spine]
set step 20.0
set added 0
set mean [mean_arrival $spine_pins slow]
set aim [expr {$target - $::env(TOP_STRIP_LEAD)}]
unset_dont_touch [get_cells htree_spine]
while {$aim - $mean > $step / 2 && $added < $limit} {
  set gate_clock [[$block findInst u_spine.u_divider.u_gate.u_icg] findITerm CLK]
  set link [insert_delay $branch htree_delay_$added]
  $gate_clock disconnect
  $gate_clock connect $link
  estimate_parasitics -placement
  set before $mean
  set mean [mean_arrival $spine_pins slow]
  set step [expr {max(5.0, $mean - $before)}]
  incr added
}
set_dont_touch [get_cells htree_spine]
puts [format "spine branch: %d delay cells, registers at %.1f ps, taps at %.1f ps, aim %.1f ps; at FF registers %.1f ps, taps %.1f ps" \
  $added $mean [expr {$target - $::env(TOP_PARTITION_INSERTION)}] $aim [mean_arrival $spine_pins fast] \
  [expr {[tcl::mathop::+ {*}[lmap index {0 1 2 3 4 5 6 7} {arrival [get_pins u_part$index/clk] fast}]] / 8.0}]]
if {$aim - $mean > $step / 2} {
  puts "WARNING: spine branch still [format %.1f [expr {$aim - $mean}]] ps early"
}

# divider branch delay
# The divider's gate and the tree that the clock tree step builds below it
# for the bus registers take less delay than the spine's branch, so these
# registers would come first of all the registers of both levels (about
# 355 ps at SS against the spine's 422 ps). Delay cells go between the
# spine branch's delay and the gate until the bus registers' mean arrival
# at the slow corner comes within half a cell of the same aim; axi_clk_out
# is forwarded from the gate, so the bus ports' budgets move with it.
set divider_gate [$block findInst u_spine.u_divider.u_gate.u_icg]
set step 20.0
set added 0
set mean [mean_arrival $divider_pins slow axi_clk]
while {$aim - $mean > $step / 2 && $added < $limit} {
  insert_delay $divider_gate htree_divider_delay_$added "" CLK
  set before $mean
  set mean [mean_arrival $divider_pins slow axi_clk]
  set step [expr {max(5.0, $mean - $before)}]
  incr added
}
puts [format "divider branch: %d delay cells, %d bus registers at %.1f ps (%s) at SS, aim %.1f ps; %.1f ps at FF" \
  $added [llength $divider_pins] $mean [arrival_range $divider_pins slow axi_clk] $aim [mean_arrival $divider_pins fast axi_clk]]
if {$aim - $mean > $step / 2} {
  puts "WARNING: divider branch still [format %.1f [expr {$aim - $mean}]] ps early"
}

# the port budgets follow the branches
read_sdc $::env(TOP_SDC)

# padding ahead of fanouts
# tp_flush_ready selects the flush slice's next head on the late leaf, so
# its hold at FF is short by about the leaf's offset, while its setup at SS
# goes through the select's inverted, buffered leg and has little to spare.
# The partitions' flush and ready outputs reach two entries of the slice
# each, and the update pins one register each. Padding at the registers,
# as the repair puts it, delays every leg of a gate and pads each entry on
# its own. Instead, on each net from such a pin forward, each load whose
# paths miss hold gets as many padding cells ahead of its fanout as its
# hold needs and its setup allows, loads that take the same number share a
# chain, and a load that its setup keeps short of its need is followed
# further, where its other legs may have more room. A level of all nets is
# decided on one timing.
set ::hold_aim $::env(HOLD_SLACK_MARGIN)
source [file join [file dirname [info script]] top_padding.tcl]
set ::pad_count 0
set ready_chains [pad_from [port_nets tp_flush_ready*] pad_ready 4]
puts "padding: $ready_chains chains on the tp_flush_ready nets"

# The window between setup at SS and hold at FF on these paths is short of
# what padding can give, and the repairs that follow pad at the registers'
# inputs, which breaks setup on every leg at once. The nets of each ready
# pin's cone are held from here on; the repairs may still size its gates.
set held 0
foreach bterm [$block getBTerms] {
  if {![string match tp_flush_ready* [$bterm getName]]} continue
  set frontier [list [$bterm getNet]]
  for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        incr held
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]} continue
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set frontier [lsort -unique $next]
  }
}
puts "ready cones: $held nets held"

# timing repair against the tree
# The repairs choose among every buffer, not a pruned list of eight; hold
# takes the kit's HB4 either way, and with every buffer the layout met hold
# at FF after the routed repair (+0.1 against -1.2 ps in the flow, run 046).
set_opt_config -disable_buffer_pruning 1
repair_timing_helper
detailed_placement
check_placement -verbose
