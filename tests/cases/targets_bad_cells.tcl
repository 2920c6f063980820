read_db $::env(TARGET_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# every cell on its SLVT twin
foreach inst [$block getInsts] {
  if {[regsub {_(L|R)$} [[$inst getMaster] getName] _SL twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}

# 20,000 more hold buffers, about 18% of the partition's cell area
set buffer [$db findMaster BUFx4_ASAP7_75t_SL]
for {set index 0} {$index < 20000} {incr index} {
  odb::dbInst_create $block $buffer hold[expr {900000 + $index}]
}
write_db $::env(CASE_ODB)
