# pfe_sector settings with signal routing up to M7, which the floorplan check must reject
export SECTOR_UTILIZATION = 53
export SECTOR_CHANNEL = 10.0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SCAN_CHAINS = 16
