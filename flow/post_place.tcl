# ----------------------------------------------------------------------------
# post_place.tcl   Spares and scan stitching, then checks
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]

source $flow_dir/spares.tcl
source $flow_dir/scan_stitch.tcl
source $flow_dir/export.tcl
