# ----------------------------------------------------------------------------
# abstract.tcl   LEF abstract of the routed block
# ----------------------------------------------------------------------------

read_db $::env(VIEWS_ODB)

# The supply nets' M9 straps are block pins, so the abstract carries VDD and
# VSS as pins and the rest of the metal as obstructions.
write_abstract_lef $::env(VIEWS_LEF)
