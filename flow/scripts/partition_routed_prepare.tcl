# before the partition's routed repair
# The padding that the repair after the tree put on the input port paths
# joins them in SLVT.
source [file join [file dirname [info script]] tag_port_vt.tcl]
