# ----------------------------------------------------------------------------
# export.tcl   Checks and hand-off after global placement
# ----------------------------------------------------------------------------

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set faults  {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# every endpoint timed in the functional mode
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $reports/3_3_check_setup.rpt
set channel [open $reports/3_3_check_setup.rpt]
set check_text [read $channel]
close $channel
if {[regexp {[1-9][0-9]* unconstrained endpoint} $check_text] || [regexp -nocase {unclocked|combinational loop} $check_text]} {
    lappend faults "check_setup: [string trim $check_text]"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# A macro must be locked, inside the core, on the 1 nm grid, in an
# orientation that keeps its pin edge upright, and clear of every other.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
        lappend faults "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name leaves the core"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        lappend faults "macro $name is in [$inst getOrient]"
    }
    if {[$box xMin] % ($dbu / 1000) || [$box yMin] % ($dbu / 1000)} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# every supply pin on a net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { incr open_supplies }
    }
}
if {$open_supplies} {
    lappend faults "$open_supplies supply pins have no net"
}
# Cells are not on their rows until legalized, so the grid is checked as at
# the floorplan, with the macros and taps.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $reports/3_3_grid_$net.rpt} message]} {
        lappend faults "grid of $net: $message"
    }
}

# verdict
if {[llength $faults]} {
    foreach fault $faults { puts "FAULT $fault" }
    utl::error FLW 20 "[llength $faults] faults after global placement"
}

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

write_def $results/3_3_place_gp.def
write_verilog -remove_cells {TAPCELL*} $results/3_3_place_gp.v

# ----------------------------------------------------------------------------
# Timing at global placement
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 1                          > $reports/3_3_timing.rpt
report_tns -digits 1                                       >> $reports/3_3_timing.rpt
report_worst_slack -min -digits 1                          >> $reports/3_3_timing.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $reports/3_3_timing.rpt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $reports/3_3_timing.rpt
