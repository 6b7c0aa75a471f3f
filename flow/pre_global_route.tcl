# ----------------------------------------------------------------------------
# pre_global_route.tcl   Routing reserve of M6 over the macro rows
# ----------------------------------------------------------------------------

# The L2 read data crosses the south row of data macros to the final select
# in the gap below the state macro and in the channels. Above the macros,
# whose obstructions reach M4, M6 is the only horizontal layer left, and it
# holds no pins there, so it keeps a smaller reserve than the other layers.
set_global_routing_layer_adjustment M6 0.05
