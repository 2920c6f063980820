# clock gates in the tree's threshold voltage
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
utl::info FLW 938 "clock gates in $::env(CLOCK_GATE_CELL): $swapped"
