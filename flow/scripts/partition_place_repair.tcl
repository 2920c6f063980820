# port buffers
source [file join [file dirname [info script]] port_buffers.tcl]

# setup repair before the tree
estimate_parasitics -placement
repair_timing_helper -setup
