# Layout settings that miss the floorplan targets

export CORE_UTILIZATION = 60
export CORE_ASPECT_RATIO = 0.625
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 1.0
export CQM_SCAN_CHAINS = 8
