set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(6.0 * $dbu)}]

# chain order
# Chain 0 enters at scan_in[0] on the south edge and climbs the spine in
# bands, alternately west and east, so that it leaves the spine's flops
# near partition 0 at the north end. Chain 1 has no spine flops.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list [expr {$y / $band}] $x $inst]
}
if {[llength $flops] == 0} {
  error "no scan flops to stitch"
}
set chain {}
set eastward 1
foreach row [lsort -integer -unique [lmap flop $flops {lindex $flop 0}]] {
  set members [lsort -integer -index 1 [lsearch -all -inline -index 0 -integer $flops $row]]
  if {!$eastward} {
    set members [lreverse $members]
  }
  foreach member $members {
    lappend chain [lindex $member 2]
  }
  set eastward [expr {!$eastward}]
}

# stitch
# Port buffering put buffers between scan_in[0] and partition 0, placed near
# the partition. The first of them stays as the port's buffer and moves to
# the port, the rest go, and the chain takes over from the port buffer.
set first_partition [[$block findInst u_part0] findITerm scan_in]
set buffers {}
set net [$first_partition getNet]
while {[$net getBTerms] eq ""} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "u_part0/scan_in has no driver"
  }
  set inputs [lmap iterm [[$driver getInst] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  if {[llength $inputs] != 1} {
    error "u_part0/scan_in is driven by [[$driver getInst] getName], not by a buffer"
  }
  set buffers [linsert $buffers 0 [$driver getInst]]
  set net [[lindex $inputs 0] getNet]
}
set port [lindex [$net getBTerms] 0]
if {[$port getName] ne {scan_in[0]}} {
  error "u_part0/scan_in is not driven from scan_in\[0\]"
}
$first_partition disconnect
if {[llength $buffers] == 0} {
  set entry $net
} else {
  set port_buffer [lindex $buffers 0]
  set dead {}
  foreach buffer [lrange $buffers 1 end] {
    lappend dead [[$buffer getFirstOutput] getNet]
    odb::dbInst_destroy $buffer
  }
  foreach net $dead {
    odb::dbNet_destroy $net
  }
  set entry [[$port_buffer getFirstOutput] getNet]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $port_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + round(2.0 * $dbu)}]
}
set previous $entry
foreach inst $chain {
  set shift_in [$inst findITerm SI]
  $shift_in disconnect
  $shift_in connect $previous
  set previous [[$inst findITerm QN] getNet]
}

# lockup latch
# The spine's part ends in a latch that is open while the clock is low, so
# that partition 0, on its own clock tap, samples it without a hold race.
set last [lindex $chain end]
regexp {_ASAP7_75t_[A-Z]+$} [[$last getMaster] getName] suffix
set latch [odb::dbInst_create $block [$db findMaster "DLLx1$suffix"] scan_lockup_latch]
[$latch findITerm D] connect $previous
[$latch findITerm CLK] connect [[$block findBTerm clk] getNet]
set link [odb::dbNet_create $block scan_lockup_q]
[$latch findITerm Q] connect $link
$first_partition connect $link
$latch setLocation {*}[$last getLocation]
$latch setPlacementStatus PLACED

# the tie-off of the shift inputs is no longer read
set low [$block findNet scan_tie_low]
if {$low ne "NULL" && [llength [$low getITerms]] == 1} {
  odb::dbInst_destroy [[lindex [$low getITerms] 0] getInst]
  odb::dbNet_destroy $low
}
global_connect
puts "stitched [llength $chain] spine scan flops from scan_in\[0\] through [$latch getName] to u_part0/scan_in"
