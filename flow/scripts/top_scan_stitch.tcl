set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(6.0 * $dbu)}]

# chain order
# Chain 0 runs as in the RTL from scan_in[0] through partitions 0 to 3, and
# the spine's flops join its end. They climb the west half of the spine from
# the south, where partition 3 leaves its chain, and come back down the east
# half in bands, so that they end near scan_out[0] on the south edge.
# Chain 1 has no spine flops.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list [expr {$y / $band}] $x $inst]
}
if {[llength $flops] == 0} {
  error "no scan flops to stitch"
}
set columns [lsort -integer [lmap flop $flops {lindex $flop 1}]]
set middle [lindex $columns [expr {[llength $columns] / 2}]]
set west [lmap flop $flops {expr {[lindex $flop 1] < $middle ? $flop : [continue]}}]
set east [lmap flop $flops {expr {[lindex $flop 1] >= $middle ? $flop : [continue]}}]

proc bands {flops upward} {
  set order {}
  set rows [lsort -integer -unique [lmap flop $flops {lindex $flop 0}]]
  if {!$upward} {
    set rows [lreverse $rows]
  }
  set eastward 1
  foreach row $rows {
    set members [lsort -integer -index 1 [lsearch -all -inline -index 0 -integer $flops $row]]
    if {!$eastward} {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend order [lindex $member 2]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}
set chain [concat [bands $west 1] [bands $east 0]]

# A chain must not end on a synchronizer's first stage.
if {[string match *stage1* [[lindex $chain end] getName]]} {
  set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
}

# stitch
# Port buffering put buffers between partition 3 and scan_out[0]. The last of
# them stays as the port's buffer, the rest go, and the spine's flops take
# over from partition 3's scan_out.
set last_partition [[$block findInst u_part3] findITerm scan_out]
set entry [$last_partition getNet]
set buffers {}
set net $entry
while {[$net getBTerms] eq ""} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "u_part3/scan_out reaches scan_out\[0\] through more than a string of buffers"
  }
  set buffer [[lindex $loads 0] getInst]
  lappend buffers $buffer
  set net [[$buffer findITerm Y] getNet]
}
set port [lindex [$net getBTerms] 0]
if {[$port getName] ne {scan_out[0]}} {
  error "u_part3/scan_out does not drive scan_out\[0\]"
}
if {[llength $buffers] == 0} {
  error "scan_out\[0\] has no port buffer"
}
set port_buffer [lindex $buffers end]
set dead {}
foreach buffer [lrange $buffers 0 end-1] {
  lappend dead [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
}
foreach net $dead {
  odb::dbNet_destroy $net
}
[$port_buffer findITerm A] disconnect
set previous $entry
foreach inst $chain {
  set shift_in [$inst findITerm SI]
  $shift_in disconnect
  $shift_in connect $previous
  set previous [[$inst findITerm QN] getNet]
}

# lockup latch
# The spine's part ends in a latch that is open while the clock is low, as
# every segment of the chains does, so that whatever samples scan_out[0]
# gets half a period of hold.
set last [lindex $chain end]
regexp {_ASAP7_75t_[A-Z]+$} [[$last getMaster] getName] suffix
set latch [odb::dbInst_create $block [$db findMaster "DLLx1$suffix"] scan_lockup_latch]
[$latch findITerm D] connect $previous
[$latch findITerm CLK] connect [[$block findBTerm clk] getNet]
set link [odb::dbNet_create $block scan_lockup_q]
[$latch findITerm Q] connect $link
[$port_buffer findITerm A] connect $link
$latch setLocation {*}[$last getLocation]
$latch setPlacementStatus PLACED
set pin_box [[lindex [$port getBPins] 0] getBBox]
$port_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + round(2.0 * $dbu)}]

# the tie-off of the shift inputs is no longer read
set low [$block findNet scan_tie_low]
if {$low ne "NULL" && [llength [$low getITerms]] == 1} {
  odb::dbInst_destroy [[lindex [$low getITerms] 0] getInst]
  odb::dbNet_destroy $low
}
global_connect
puts "stitched [llength $chain] spine scan flops from u_part3/scan_out through [$latch getName] to scan_out\[0\]"
