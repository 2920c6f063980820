# port buffers
source [file join [file dirname [info script]] port_buffers.tcl]

# setup repair before the tree
# Tag-pipe inputs have about 170 ps from the pin to the first register, so
# their paths are sized and buffered here, ahead of legalisation, rather
# than left to the repair after the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
