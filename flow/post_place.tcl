# ----------------------------------------------------------------------------
# post_place.tcl   Scan stitching, then checks and hand-off
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]

source $flow_dir/scan_stitch.tcl
source $flow_dir/export.tcl
