# ----------------------------------------------------------------------------
# post_global_route.tcl   Scan enable slew repair, then the whole route
# ----------------------------------------------------------------------------

# The functional constraints hold scan_en at 0, so the timer gives its tree
# no transitions and the stage's slew repair passes it by. At 1.0 ns timing
# repair left one of its inverters driving 30 fF over 80 um, 17% over the
# slew limit once extracted, so slew is repaired once with scan_en free.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

source [file dirname [file dirname [file normalize [info script]]]]/post_global_route.tcl
