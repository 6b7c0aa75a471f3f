# ----------------------------------------------------------------------------
# post_global_route.tcl   Whole global route after the repairs
# ----------------------------------------------------------------------------

# The repairs on the global routes add and move cells, and the incremental
# route after them reroutes only around its congestion for a few passes; it
# left one to eight tracks of overflow at macro edges. The whole design is
# routed again, as at the start of the stage, and the guides that detailed
# routing reads are written anew.
global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_after_repair.rpt
write_guides $::env(RESULTS_DIR)/route.guide
