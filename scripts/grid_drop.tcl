# ----------------------------------------------------------------------------
# grid_drop.tcl   Static drop of both rails from a power table
# ----------------------------------------------------------------------------

# Usage: DROP_ODB=6_final.odb DROP_POWER=instances.tsv DROP_DIR=OUT
# [DROP_MACRO_MW="fakeram_256x128 0.076 ..."] [DROP_NETS="VDD VSS"]
# [DROP_PDN=pdn.tcl]
# The table is the sign-off power step's instances.tsv (instance, cell,
# internal, switching, leakage and total in watts). An instance that is not
# in it, such as a buffer of a newer layout, takes the mean of its cell.

read_db $::env(DROP_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set out_dir [file normalize $::env(DROP_DIR)]
file mkdir $out_dir

# A trial grid replaces the database's own. Its wires then cross the signal
# routing, which the drop analysis does not mind.
if {[info exists ::env(DROP_PDN)]} {
    if {![info exists ::env(DROP_NO_RIPUP)]} { pdngen -ripup }
    source $::env(DROP_PDN)
    pdngen
}

# ----------------------------------------------------------------------------
# Layer and cut resistances
# ----------------------------------------------------------------------------

# Sheet resistance in ohms a square and cut resistance in ohms, from the
# kit's per-micron figures at minimum width. The kit gives M8 and M9 none,
# so they take the value of M7.
set resistance {
    M1 1.268  M2 0.832  M3 0.654  M4 0.487  M5 0.463  M6 0.380
    M7 0.401  M8 0.401  M9 0.401
    V1 17.2   V2 17.2   V3 17.2   V4 11.8   V5 11.8   V6 8.2
    V7 8.2    V8 6.3
}
dict for {layer ohms} $resistance {
    [$tech findLayer $layer] setResistance $ohms
}

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------

set table [open $::env(DROP_POWER)]
gets $table
set power_of {}
set cell_sum {}
set cell_count {}
while {[gets $table line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    if {![string is double -strict $total]} continue
    dict set power_of $name $total
    dict incr cell_count $cell
    if {![dict exists $cell_sum $cell]} {
        dict set cell_sum $cell 0.0
    }
    dict set cell_sum $cell [expr {[dict get $cell_sum $cell] + $total}]
}
close $table

set macro_extra {}
if {[info exists ::env(DROP_MACRO_MW)]} {
    foreach {cell milliwatts} $::env(DROP_MACRO_MW) {
        dict set macro_extra $cell [expr {$milliwatts * 1e-3}]
    }
}

set total_w 0.0
set guessed 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set cell [[$inst getMaster] getName]
    if {[dict exists $power_of $name]} {
        set watts [dict get $power_of $name]
    } elseif {[dict exists $cell_count $cell]} {
        set watts [expr {[dict get $cell_sum $cell] / [dict get $cell_count $cell]}]
        incr guessed
    } else {
        continue
    }
    if {[dict exists $macro_extra $cell]} {
        set watts [expr {$watts + [dict get $macro_extra $cell]}]
    }
    set total_w [expr {$total_w + $watts}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
}
puts [format "POWER %.2f mW, %d instances at their cell's mean" [expr {$total_w * 1e3}] $guessed]

# ----------------------------------------------------------------------------
# Drop
# ----------------------------------------------------------------------------

# Both rails are fed over the block's own M9 pins.
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set nets {VDD VSS}
if {[info exists ::env(DROP_NETS)]} {
    set nets $::env(DROP_NETS)
}
foreach net $nets {
    analyze_power_grid -net $net -voltage_file $out_dir/$net.voltage.csv \
        -enable_em -em_outfile $out_dir/$net.current.csv
}
