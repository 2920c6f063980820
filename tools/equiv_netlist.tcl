read_db $env(EQUIV_ODB)
set block [ord::get_db_block]
write_verilog $env(EQUIV_NETLIST_FULL)

# scan outputs
# The RTL ties its scan outputs low, and the reference leaves them out, so the
# copy that is compared loses them too, with the lockup latches behind them.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 0
    odb::dbBTerm_destroy $bterm
  }
}

# chain links that the RTL does not have
# A link such as u_part0/scan_in goes back to the port that drives it in the
# RTL. Its chain through the spine then ends unread, as a scan output does.
foreach {pin port} $env(EQUIV_SCAN_RELINK) {
  lassign [split $pin /] inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  $iterm disconnect
  $iterm connect [[$block findBTerm $port] getNet]
}

foreach inst [$block getInsts] {
  if {[string match scan_lockup_latch* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $env(EQUIV_NETLIST)
