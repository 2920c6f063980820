set block [ord::get_db_block]
set db [ord::get_db]

# scan flops
# Each positive-edge flop becomes its scan twin of the same drive and
# threshold, under its own name, with the shift pins tied off until the
# chain is stitched after global placement.
set swapped 0
set flops {}
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set master [$inst getMaster]
  regsub {^DFFHQN(x[0-9]+)_} [$master getName] {SDFH\1_} twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 910 "no scan twin $twin_name for [$inst getName]"
  }

  set nets {}
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    dict set nets $pin [$iterm getNet]
    $iterm disconnect
  }
  set name [$inst getName]
  set location [$inst getLocation]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  incr swapped
}

# shift pins
# SE joins scan_en now; SI stays low until the chain is stitched by location.
set scan_en [[$block findBTerm scan_en] getNet]
set low [$block findNet scan_tie_low]
if {$low eq "NULL"} {
  set low [odb::dbNet_create $block scan_tie_low]
}
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie [odb::dbInst_create $block $tie_master scan_tie_low_cell]
[$tie findITerm [lindex $::env(TIELO_CELL_AND_PORT) 1]] connect $low
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    if {[$enable getNet] eq "NULL"} {
      $enable connect $scan_en
    }
    set shift_in [$inst findITerm SI]
    if {[$shift_in getNet] eq "NULL"} {
      $shift_in connect $low
    }
  }
}
global_connect
utl::info FLW 911 "swapped $swapped flops for scan flops"
