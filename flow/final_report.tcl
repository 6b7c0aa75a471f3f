# ----------------------------------------------------------------------------
# final_report.tcl   Resistance of M8 and M9 for the final report
# ----------------------------------------------------------------------------

# The platform gives the grid's top layers no resistance, which stops the
# drop analysis of the final report, so they take the extraction rules'
# values in kohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
