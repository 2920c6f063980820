# port buffers
source [file join [file dirname [info script]] port_buffers.tcl]

# the update slices' select drivers
source [file join [file dirname [info script]] top_select_drivers.tcl]

# setup repair before legalisation
# The stock placement stage mends only slew and load, and the spine's long
# wires to the north and south ports need sized repeaters from the start.
estimate_parasitics -placement
repair_timing -setup
