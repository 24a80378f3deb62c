export DESIGN_NAME = binning_tile
export MAX_ROUTING_LAYER = M6
