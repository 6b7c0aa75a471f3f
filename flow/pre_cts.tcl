# ----------------------------------------------------------------------------
# pre_cts.tcl   Clock cells, rules and layers of the tree
# ----------------------------------------------------------------------------

# SLVT buffers throughout, the strongest at the root, which the tree builder
# also uses to buffer the long way from the clk pin at the south-west corner
# to the middle of the band. The upper half of the levels gets the builder's
# rule of double spacing. A rule of double width is written by the router as
# a taper of plain width on this kit, so none is added.
set_cts_config -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} \
    -apply_ndr half

# The nets above the leaves, the trunk among them, route on M6 and M7.
set_routing_layers -clock M6-M7
