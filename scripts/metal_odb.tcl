# ----------------------------------------------------------------------------
# metal_odb.tcl   Database of a routed metal change, with checks
# ----------------------------------------------------------------------------

set_thread_count 4

set work    $::env(METAL_WORK)
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

# ----------------------------------------------------------------------------
# Technology, cells, macros and the routed layout
# ----------------------------------------------------------------------------

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
    read_lef $lef_dir/$macro.lef
}
read_def $::env(METAL_ROUTED_DEF)
set block [ord::get_db_block]

# The supply rules of flow/pdn.tcl are kept in the database, not in DEF,
# and the flow's final report runs global_connect on them.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground

# ----------------------------------------------------------------------------
# Routed nets
# ----------------------------------------------------------------------------

set channel [open $::env(METAL_NETS)]
set routed {}
foreach name [split [read $channel] \n] {
    set name [string trim $name]
    if {$name eq "" || [string index $name 0] eq "#"} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 95 "$name is no net of the database" }
    lappend routed $net
}
close $channel

report_wire_length -net [lmap net $routed { $net getName }] -detailed_route -verbose

# ----------------------------------------------------------------------------
# Opens and design rules
# ----------------------------------------------------------------------------

set opens [check_wiring]

# Rules are checked in a box round each routed net, 1 um wider on each side.
set margin [$block getDbUnitsPerMicron]
set violations 0
set unwired 0
foreach net $routed {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unwired }
        continue
    }
    set box [$wire getBBox]
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                   [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    drt::check_drc -box $area -output_file $work/check_drc.rpt
    set channel [open $work/check_drc.rpt]
    set found [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    incr violations $found
}

utl::info FLW 96 "$opens wiring faults, $unwired routed nets without wire, $violations rule violations near the routed nets"
if {$opens || $unwired || $violations} { exit 1 }

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

write_db $::env(METAL_ODB)
