# input port buffers
# Every input but the clock meets a buffer at its pin, so that the top's
# driver sees one gate and the hold padding of the short port paths starts
# from a buffer rather than from the logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $sinks] == 0} continue
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set inst [odb::dbInst_create $block $port_buffer port_buffer_$name]
  set output [odb::dbNet_create $block port_buffer_${name}_net]
  foreach sink $sinks {
    $sink disconnect
    $sink connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr buffered
}
utl::info FLW 939 "input port buffers: $buffered, clock ports left out: $clock_ports"
global_connect

# setup repair before the tree
# Tag-pipe inputs have about 170 ps from the pin to the first register, so
# their paths are sized and buffered here, ahead of legalisation, rather
# than left to the repair after the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
