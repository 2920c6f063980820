# H-tree routing
# The router's own net settings hold the trunks to M6 and M7 and the wires
# of each level to one length.
set_net_routing -layers M6-M7 [get_nets $trunk_names]
set_net_routing -match_length 1 [get_nets [lmap net $half_nets {$net getName}]]
set_net_routing -match_length 1 [get_nets [lmap net $row_nets {$net getName}]]
set_net_routing -match_length 1 [get_nets [lmap net $tap_nets {$net getName}]]

# tree builder
# laypnr's tree builder spends skew on data paths unless it is bounded, and
# inside a strip's leaf that spread the registers by 40 ps at FF, which the
# leaves' offsets and the port budgets' reference pin cannot allow. Each
# tree below the branches is built for balance alone, within 8 ps.
lappend ::env(CTS_ARGS) -no_timing -max_skew 8
