# ----------------------------------------------------------------------------
# port_timing.tcl   Worst slack by interface at one corner
# ----------------------------------------------------------------------------

source [file dirname [info script]]/libraries.tcl

read_db $::env(VIEWS_ODB)

# sign-off constraints, drivers included
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

# Ports that no pattern takes, clocks aside, form the last group.
set interfaces {
    east  ls*
    west  walk_*
    maint inv_*
    apb   apb_*
    scan  scan_*
}
set taken {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend taken [get_full_name $source] }
}
set groups {}
foreach {name pattern} $interfaces {
    set ports [get_ports -quiet $pattern]
    lappend taken {*}[lmap port $ports { get_full_name $port }]
    lappend groups $name $ports
}
set others [lmap port [concat [all_inputs] [all_outputs]] {
    expr {[get_full_name $port] in $taken ? [continue] : $port}
}]
lappend groups other $others

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc worst {direction ports delay} {
    set paths [expr {$direction eq "input"
                     ? [find_timing_paths -from $ports -path_delay $delay]
                     : [find_timing_paths -to $ports -path_delay $delay]}]
    if {![llength $paths]} { return [list none -] }
    set path [lindex $paths 0]
    set port [expr {$direction eq "input" ? [get_property $path startpoint] : [get_property $path endpoint]}]
    return [list [format %.1f [get_property $path slack]] [get_full_name $port]]
}

# Paths into the macros end at their input pins, and paths out of them pass
# their output pins; both rest on the macros' typical-only views.
proc worst_macro {direction pins delay} {
    set paths [expr {$direction eq "input"
                     ? [find_timing_paths -to $pins -path_delay $delay]
                     : [find_timing_paths -through $pins -path_delay $delay]}]
    if {![llength $paths]} { return [list none -] }
    set path [lindex $paths 0]
    set pin [expr {$direction eq "input" ? [get_property $path endpoint] : [get_property $path startpoint]}]
    return [list [format %.1f [get_property $path slack]] [get_full_name $pin]]
}

set report [open $::env(VIEWS_REPORT) w]
puts $report [format "%-6s %-6s %-6s %5s %9s %9s  %-40s %s" \
                  corner group dir pins setup_ps hold_ps "setup at" "hold at"]
foreach {name ports} $groups {
    foreach direction {input output} {
        set selected [lmap port $ports { expr {[get_property $port direction] eq $direction ? $port : [continue]} }]
        if {![llength $selected]} continue
        lassign [worst $direction $selected max] setup setup_at
        lassign [worst $direction $selected min] hold hold_at
        puts $report [format "%-6s %-6s %-6s %5d %9s %9s  %-40s %s" \
                          $corner $name $direction [llength $selected] $setup $hold $setup_at $hold_at]
    }
}

set macro_pins {input {} output {}}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_clock]} { dict lappend macro_pins [get_property $pin direction] $pin }
    }
}
foreach direction {input output} {
    set pins [dict get $macro_pins $direction]
    if {![llength $pins]} continue
    lassign [worst_macro $direction $pins max] setup setup_at
    lassign [worst_macro $direction $pins min] hold hold_at
    puts $report [format "%-6s %-6s %-6s %5d %9s %9s  %-40s %s" \
                      $corner macros $direction [llength $pins] $setup $hold $setup_at $hold_at]
}

# Every endpoint of an input path and every startpoint of an output path, to
# tell whether a port arc of the model passes a macro or runs between the
# clocks, whose exceptions the model leaves out.
set macro_names [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]
foreach {side option ports} [list endpoints -from [all_inputs] startpoints -to [all_outputs]] {
    set paths [find_timing_paths $option $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set at_macros 0
    set crossing 0
    foreach path $paths {
        set pin [get_property $path [expr {$side eq "endpoints" ? "endpoint" : "startpoint"}]]
        set inst [get_property $pin instance]
        if {$inst ne "" && [get_full_name $inst] in $macro_names} { incr at_macros }
        set launch  [get_property $path startpoint_clock]
        set capture [get_property $path endpoint_clock]
        if {$launch ne "" && $capture ne "" && [get_name $launch] ne [get_name $capture]} { incr crossing }
    }
    puts $report "$corner port paths: $at_macros of [llength $paths] $side are macro pins, $crossing paths cross clocks"
}
close $report
