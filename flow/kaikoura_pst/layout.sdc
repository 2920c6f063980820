source $::env(TOP_CONSTRAINTS)

# The scan enable stays free in layout, so that the shift paths along the
# chains get hold repair too; sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# Until the tree is built, the partitions' clock pins stand ahead of the
# spine's registers by the partitions' own insertion delay, as the H-tree
# will place them, because the partitions' views count that delay in every arc.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency [expr {-$::env(TOP_PARTITION_INSERTION)}] [get_pins u_part*/clk]
}
