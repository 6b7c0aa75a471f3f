# ----------------------------------------------------------------------------
# top_layer_m8.mk   Layout settings that route signals up to M8
# ----------------------------------------------------------------------------

# The floorplan check must refuse these settings: signals may use M1 to M7.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M8
export MIN_CLK_ROUTING_LAYER = M4
