export DESIGN_NAME = sru_top
export MAX_ROUTING_LAYER = M8
