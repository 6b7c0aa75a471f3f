# ----------------------------------------------------------------------------
# endpoints.tcl   Worst path of each failing endpoint at one corner
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../views/libraries.tcl

read_db $::env(ENDPOINTS_DB)
set ::clock_tree_built [expr {[info exists ::env(ENDPOINTS_SPEF)] ? 1 : 0}]
read_sdc $::env(ENDPOINTS_SDC)
if {$::clock_tree_built} {
    read_spef $::env(ENDPOINTS_SPEF)
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# One line an endpoint, worst first: slack, start, end, launch and capture
# clocks. The limit keeps well-closed endpoints out of the list.
set limit [expr {[info exists ::env(ENDPOINTS_SLACK_MAX)] ? $::env(ENDPOINTS_SLACK_MAX) : 0}]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
               -slack_max $limit -sort_by_slack]
set report [open $::env(ENDPOINTS_REPORT) w]
puts $report "# endpoints [llength $paths] at or below $limit ps"
foreach path $paths {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set start_clock [get_property $path startpoint_clock]
    set end_clock   [get_property $path endpoint_clock]
    puts $report [format "%.1f\t%s\t%s\t%s\t%s" [get_property $path slack] \
        [get_full_name $start] [get_full_name $end] \
        [get_name $start_clock] [get_name $end_clock]]
}
close $report
puts "endpoints: [llength $paths] at or below $limit ps"
report_worst_slack -max
report_tns
