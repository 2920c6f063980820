# the top's repair on the routed layout: the flow's routed repair on the
# router's own extraction, then rounds on the open extractor's parasitics
# (routed_eco.tcl)
source $::env(ROUTED_REPAIR_TCL)
source $::env(ROUTED_ECO_TCL)
