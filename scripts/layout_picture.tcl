# usage: openroad -exit -no_splash scripts/layout_picture.tcl (with PICTURE_DEF, PICTURE_LEFS, PICTURE_PNG and PICTURE_RESOLUTION in um a pixel set)
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# placement view
# Signal routing and the supply straps cover the whole core at this scale, so
# the picture shows the placed cells, macros, fences and pins without them.
# Fill and tap cells are left out too, so the channels and strips stand out.
set options {}
foreach {control value} {
  "Shape Types/Routing/*" false
  "Nets/Power" false
  "Nets/Ground" false
  "Instances/Physical/*" false
  "Misc/Detailed view" true
} {
  lappend options -display_option [list $control $value]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
