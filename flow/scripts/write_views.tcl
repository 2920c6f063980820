source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(VIEW_SOURCE)
set corner $::env(CORNERS)
if {[string index $stage 0] < 4} {
  utl::error FLW 940 "views need a built clock tree, and $stage has none"
}
read_db $::env(RESULTS_DIR)/$stage.odb

# parasitics of the stage
source $::env(LAYER_PARASITICS_FILE)
if {[string index $stage 0] >= 6} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} elseif {[string index $stage 0] >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# constraints without driving cells
# write_timing_model would count the clock port's driver into every arc.
set source [open $::env(VIEW_SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
file mkdir $::env(VIEW_DIR)
set sdc $::env(VIEW_DIR)/$::env(DESIGN_NAME)_views_$corner.sdc
set filtered [open $sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $filtered $line
  }
}
close $filtered
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
