# timing repair on the routed layout
# The repair after the tree works from placement estimates, and the routed
# clock wires run slower than those, so hold at the fast corner comes out
# short. The routed layout is extracted, the layout constraints are read
# again so that the port budgets count from the routed tree's mean, and the
# router's own repair loop pads, sizes and routes what it changed.

# a level's own preparation: cells swapped or set aside before the repair
if {[info exists ::env(ROUTED_REPAIR_PREPARE_TCL)]} {
  source $::env(ROUTED_REPAIR_PREPARE_TCL)
}
source $::env(LAYER_PARASITICS_FILE)
set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(ROUTED_REPAIR_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The filler stage sets no cells aside, unlike the stages before it.
set_dont_use $::env(DONT_USE_CELLS)
set setup_margin 0
if {[info exists ::env(ROUTED_SETUP_MARGIN)]} {
  set setup_margin $::env(ROUTED_SETUP_MARGIN)
}
repair_routed_timing -setup_margin $setup_margin -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_3_repair_drc.rpt]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
file delete $spef
