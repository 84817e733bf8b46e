# Flow settings that break the floorplan targets

# Signals on M8 and M9, and no keep-out around the SRAMs
export MAX_ROUTING_LAYER = M9
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0
