# Partition settings that break the floorplan rules: routing up to M7, and
# macro keep-outs wider than the channels, so that placed cells stand in them.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 8
export MACRO_ROWS_HALO_Y = 4
