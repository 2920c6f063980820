# usage: openroad -exit -no_splash scripts/layout_picture.tcl (with PICTURE_DEF, PICTURE_LEFS, PICTURE_PNG and PICTURE_RESOLUTION in um a pixel set)
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the supply straps hide the cells, so the picture leaves them out
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
