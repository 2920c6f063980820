# before the partition's routed repair
# The padding that the repair after the tree put on the tag-pipe port paths
# joins them in SLVT, and the routed repair then pads with SLVT buffers only,
# whose delay at SS is the least for what they add at FF.
source [file join [file dirname [info script]] tag_port_vt.tcl]
set_dont_use [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}]
