# ----------------------------------------------------------------------------
# parasitics.tcl   Extracted parasitics of the routed block
# ----------------------------------------------------------------------------

set kit $::env(FLOW_HOME)/platforms/asap7

read_db $::env(VIEWS_ODB)

# The kit's rules hold a single model, which serves every corner.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)
