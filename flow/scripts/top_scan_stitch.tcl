set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(6.0 * $dbu)}]

# scan flops of the top
# The strips' flops go by side and leaf, the spine's by half.
set strips {}
set spine {}
set early_pattern "^([join $::env(TOP_EARLY_LEAF) |])"
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set flop [list [expr {$y / $band}] $x $inst]
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_stage\[(\d+)\]\.u_stage\.(.*)$} $name -> pipe register]} {
    set side [expr {$pipe / 32}]
    set leaf [expr {[regexp $early_pattern $register] ? "early" : "late"}]
    dict lappend strips [list $side $leaf] $flop
  } else {
    lappend spine $flop
  }
}
if {[dict size $strips] != 4 || [llength $spine] == 0} {
  error "expected scan flops on both leaves of both strips and in the spine"
}
set columns [lsort -integer [lmap flop $spine {lindex $flop 1}]]
set middle [lindex $columns [expr {[llength $columns] / 2}]]
set halves [list [lmap flop $spine {expr {[lindex $flop 1] < $middle ? $flop : [continue]}}] \
                 [lmap flop $spine {expr {[lindex $flop 1] >= $middle ? $flop : [continue]}}]]

# flops in bands of rows, serpentine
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

# chain order
# Each chain leaves its column's last partition and takes its side's strip
# and half of the spine: the strip's late leaf from south to north, the
# spine's half from north to south and the strip's early leaf from south
# to north. Each step then goes to a clock that arrives no later, so the
# shift paths need no hold padding between the groups.
proc order {strips half side} {
  set chain [concat [bands [dict get $strips [list $side late]] 1] [bands $half 0] \
    [bands [dict get $strips [list $side early]] 1]]
  # A chain must not end on a synchronizer's first stage.
  if {[string match *stage1* [[lindex $chain end] getName]]} {
    set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
  }
  return $chain
}

# stitch
# Port buffering put buffers between the column's last partition and its
# scan_out. The last of them stays as the port's buffer, the rest go, and
# the chain takes over from the partition's scan_out. It ends in a latch
# that is open while the clock is low, as every segment of the chains does,
# so that whatever samples scan_out gets half a period of hold.
proc stitch {partition port_name chain latch_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set entry [[[$block findInst $partition] findITerm scan_out] getNet]
  set buffers {}
  set net $entry
  while {[$net getBTerms] eq ""} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      error "$partition/scan_out reaches $port_name through more than a string of buffers"
    }
    set buffer [[lindex $loads 0] getInst]
    lappend buffers $buffer
    set net [[$buffer findITerm Y] getNet]
  }
  set port [lindex [$net getBTerms] 0]
  if {[$port getName] ne $port_name} {
    error "$partition/scan_out does not drive $port_name"
  }
  if {[llength $buffers] == 0} {
    error "$port_name has no port buffer"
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

  set last [lindex $chain end]
  regexp {_ASAP7_75t_[A-Z]+$} [[$last getMaster] getName] suffix
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster "DLLx1$suffix"] $latch_name]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect [[$block findBTerm clk] getNet]
  set link [odb::dbNet_create $block ${latch_name}_q]
  [$latch findITerm Q] connect $link
  [$port_buffer findITerm A] connect $link
  $latch setLocation {*}[$last getLocation]
  $latch setPlacementStatus PLACED
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $port_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + round(2.0 * $dbu)}]
  puts "stitched [llength $chain] top scan flops from $partition/scan_out through $latch_name to $port_name"
}

stitch u_part3 {scan_out[0]} [order $strips [lindex $halves 0] 0] scan_lockup_latch_west
stitch u_part7 {scan_out[1]} [order $strips [lindex $halves 1] 1] scan_lockup_latch_east

# the tie-off of the shift inputs is no longer read
set low [$block findNet scan_tie_low]
if {$low ne "NULL" && [llength [$low getITerms]] == 1} {
  odb::dbInst_destroy [[lindex [$low getITerms] 0] getInst]
  odb::dbNet_destroy $low
}
global_connect
