set block [ord::get_db_block]
set core [$block getCoreArea]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc place_at_pin {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# input port buffers
# Every input but the clock meets a buffer at its pin. A port that the stock
# port buffering already gave one is left alone; at the top it skips a few
# inputs without saying why (s_axi_awaddr[3] among them).
set buffered {}
set held {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $sinks] == 0} continue
  if {[llength $sinks] == 1 && [string match BUF* [[[[lindex $sinks 0] getInst] getMaster] getName]]} continue
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set inst [odb::dbInst_create $block $port_buffer port_buffer_$name]
  set output [odb::dbNet_create $block port_buffer_${name}_net]
  foreach sink $sinks {
    $sink disconnect
    $sink connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  place_at_pin $inst $bterm
  lappend buffered [$bterm getName]
  lappend held $net
}
utl::info FLW 939 "input port buffers: [llength $buffered], clock ports left out: $clock_ports"

# output port buffers
# A port driven by a latch or any other cell than a buffer, an inverter or a
# tie cell gets a buffer at its pin, such as scan_out behind its lockup latch.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [regexp {^(BUF|INV|TIE)} [[[$driver getInst] getMaster] getName]]} continue
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set inst [odb::dbInst_create $block $port_buffer port_buffer_$name]
  set inner [odb::dbNet_create $block port_buffer_${name}_net]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$inst findITerm A] connect $inner
  [$inst findITerm Y] connect $net
  place_at_pin $inst $bterm
  lappend held $net
  utl::info FLW 941 "output port buffer on [$bterm getName], driven by [[$driver getInst] getName]"
}

# port nets held
# The repairs after this step may take a port buffer out to gain setup
# (one did on flush_ready[7]). Each net between a port and a buffer placed
# here is held, so the buffer can still be sized but no longer removed. A
# port driven straight from the logic keeps a free net, which the repairs
# may buffer and pad.
foreach net $held {
  $net setDoNotTouch 1
}
utl::info FLW 942 "port nets held: [llength $held]"
global_connect
