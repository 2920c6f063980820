# the top's repair on the routed layout: the flow's routed repair on the
# router's own extraction, then rounds on the open extractor's parasitics
# (routed_eco.tcl)
# as after the tree, the repairs choose among every buffer (top_post_cts.tcl)
set_opt_config -disable_buffer_pruning 1
source $::env(ROUTED_REPAIR_TCL)
source $::env(ROUTED_ECO_TCL)
