# drivers of the update slices' entry selects
# Each update slice's held-valid register selects which of its two entries
# drives the partition's upd_valid and upd_data: 16 multiplexers and an OR
# gate, some straight from the register's inverted output and the rest
# through one inverter. Synthesis gave the register an x1 flop and the
# inverter an x1 cell, whose edges took 135 and 109 ps at SS, and the top
# took 227.7 ps of the partition's 215 ps input budget on upd_data (top of
# a6b0a68). The top times these pins against the partition's timing view,
# which leaves them over 100 ps of slack, so no repair sees the budget. The
# register and the inverters that it drives are sized to x4 here, in their
# own threshold, ahead of the placement's repair.
set select_drive 4
set sized_registers 0
set sized_inverters 0
foreach inst [[ord::get_db_block] getInsts] {
  # the database may keep the escapes of the netlist's names
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^g_stage\[\d+\]\.u_stage\.upd_held_valid_q} $name]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDFHx)\d+(_ASAP7_75t_\w+)$} $master -> head tail]} {
    error "top_select_drivers.tcl: [$inst getName] is a $master, not a scan flop"
  }
  replace_cell $inst $head$select_drive$tail
  incr sized_registers
  set out [$inst findITerm QN]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    error "top_select_drivers.tcl: [$inst getName] drives nothing from QN"
  }
  foreach load [[$out getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set cell [$load getInst]
    if {[regexp {^INVx\d+(_ASAP7_75t_\w+)$} [[$cell getMaster] getName] -> tail]} {
      replace_cell $cell INVx$select_drive$tail
      incr sized_inverters
    }
  }
}
if {$sized_registers == 0} {
  error "top_select_drivers.tcl: no held-valid register found"
}
puts "select drivers: $sized_registers held-valid registers and $sized_inverters inverters sized to x$select_drive"
