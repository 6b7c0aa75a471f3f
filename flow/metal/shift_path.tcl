# ----------------------------------------------------------------------------
# shift_path.tcl   Shift-mode read-back path, stage by stage
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../views/libraries.tcl

read_db $::env(PATHS_DB)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
read_spef $::env(PATHS_SPEF)

set start  [get_cells {u_apb.req_addr[6]$_DFFE_PP_}]
set end    [get_pins {u_apb.u_regs.ack_rdata[0]$_DFFE_PP_/D}]
set fields {slew cap input_pins fanout net}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

set report $::env(PATHS_REPORT)
report_checks -path_delay max -from $start -to $end -format full \
    -fields $fields -digits 1 > $report

# The decode term _34963_ feeds spares of clusters 7 and 11 in the metal
# revision, and _34977_ carries the ECO revision's worst path. The branch
# through _34963_ is reported in full in both layouts, so that they can be
# compared on the same pins.
report_checks -path_delay max -from $start -through [get_nets _34963_] -to $end \
    -format full -fields $fields -digits 1 >> $report

# slack by branch
set channel [open $report a]
puts $channel [format "%-24s %12s %10s" branch "arrival ps" "slack ps"]
foreach {label through} {worst {} _34963_ _34963_ _34977_ _34977_} {
    set options [list -from $start -to $end]
    if {$through ne ""} { lappend options -through [get_nets $through] }
    set path [lindex [find_timing_paths -path_delay max {*}$options] 0]
    puts $channel [format "%-24s %12.1f %10.1f" $label \
                       [get_property $path arrival] [get_property $path slack]]
}
close $channel

# ----------------------------------------------------------------------------
# Nets and places
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set micron [expr {double([$block getDefUnits])}]

proc place {inst} {
    set box [$inst getBBox]
    format "%.1f,%.1f" [expr {[$box xMin] / $::micron}] [expr {[$box yMin] / $::micron}]
}

set channel [open $report a]
puts $channel "\nNets of the branch through _34963_"
puts $channel [format "%-24s %5s %11s  %-26s %s" net pins "length um" driver "loads (x,y um)"]
set path [lindex [find_timing_paths -path_delay max -from $start -through [get_nets _34963_] -to $end] 0]
set seen {}
foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {[$net getName] in $seen} continue
    lappend seen [$net getName]

    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / $micron}]
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        set name "[string map {\\ {}} [$inst getName]]/[[$term getMTerm] getName]@[place $inst]"
        if {[$term isOutputSignal]} { set driver $name } else { lappend loads $name }
    }
    puts $channel [format "%-24s %5d %11.1f  %-26s %s" [$net getName] \
                       [llength [$net getITerms]] $length $driver [join $loads " "]]
}
close $channel

set channel [open $report]
puts [read $channel]
close $channel
