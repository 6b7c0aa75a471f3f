# ----------------------------------------------------------------------------
# timing_model.tcl   Liberty timing model of the block at one corner
# ----------------------------------------------------------------------------

source [file dirname [info script]]/libraries.tcl

read_db $::env(VIEWS_ODB)
set design [[ord::get_db_block] getName]

# The views SDC is the functional one without set_driving_cell, because the
# model would otherwise count the clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEWS_LIB)
