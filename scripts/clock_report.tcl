# ----------------------------------------------------------------------------
# clock_report.tcl   Insertion delay and skew of clk at one corner
# ----------------------------------------------------------------------------

# Usage: CLOCK_DESIGN=X.def|X.odb CLOCK_CORNER=slow|fast [CLOCK_SPEF=X.spef]
# [CLOCK_SDC=X.sdc] [CLOCK_NAME=clk], run by scripts/clock_report.sh. A miss
# prints a MISS line and ends the session with exit code 1.

set misses 0
proc miss {detail} { global misses; incr misses; puts "MISS $detail" }

set root         [file normalize [file dirname [info script]]/..]
set kit          $::env(FLOW_HOME)/platforms/asap7
set design_file  $::env(CLOCK_DESIGN)
set corner       $::env(CLOCK_CORNER)
set sdc_file     [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "$root/constraints/parsley_dtlb_func.sdc"}]
set clock_name   [expr {[info exists ::env(CLOCK_NAME)] ? $::env(CLOCK_NAME) : "clk"}]
set insertion_limit 350.0
set skew_limit      80.0

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set corner_tags {slow SS fast FF}
if {![dict exists $corner_tags $corner]} { error "CLOCK_CORNER must be slow or fast, not $corner" }
set tag [dict get $corner_tags $corner]

foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*] 0]
    }
}

# The SRAM and register file views are typical only and serve both corners.
set macros {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_64x64}
foreach macro $macros {
    read_liberty $kit/lib/NLDM/$macro.lib
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

if {[file extension $design_file] eq ".odb"} {
    read_db $design_file
} else {
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach macro $macros {
        read_lef $kit/lef/$macro.lef
    }
    read_def $design_file
}

set ::clock_tree_built 1
read_sdc $sdc_file

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "SPEF $::env(CLOCK_SPEF)"
} else {
    source $kit/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

set clock [get_clocks -quiet $clock_name]
if {[llength $clock] != 1} { error "no clock $clock_name in $sdc_file" }
if {![get_property $clock is_propagated]} {
    miss "clock $clock_name is ideal, so it has no tree to measure"
}

# Clock gates and dividers pass the clock on, so their registers are the sinks.
set sinks {}
set unclocked {}
set register_count 0
set macro_count 0
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} continue
    set drives_clock 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[get_property $output is_clock]} { set drives_clock 1 }
    }
    if {$drives_clock} continue

    set clocks [lmap item [get_property $pin clocks] { get_property $item name }]
    if {![llength $clocks]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    if {$clock_name ni $clocks} continue
    lappend sinks $pin
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} { incr macro_count } else { incr register_count }
}

if {[llength $unclocked]} {
    miss "[llength $unclocked] register or macro clock pins have no clock, first [lrange $unclocked 0 4]"
}
if {![llength $sinks]} {
    miss "clock $clock_name reaches no register or macro"
}

# A sink on the net of the clock port itself means that no tree was built.
set root_net [get_nets -quiet -of_objects [get_ports $clock_name]]
set root_sinks 0
foreach pin $sinks {
    if {[get_full_name [get_nets -of_objects $pin]] eq [get_full_name $root_net]} { incr root_sinks }
}
if {$root_sinks} {
    miss "$root_sinks sinks sit on the clock port's net [get_full_name $root_net], so the tree is not built"
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

# The latency of a sink is the late arrival of the rising clock at its pin,
# with the constraints' derates. Skew is the spread of the same figures.
set latencies {}
set unreached {}
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unreached [get_full_name $pin]
        continue
    }
    lappend latencies [list $arrival [get_full_name $pin]]
}
if {[llength $unreached]} {
    miss "[llength $unreached] sinks have no arrival of $clock_name, first [lrange $unreached 0 4]"
}

puts "corner      $corner"
puts "parasitics  $parasitics"
puts [format "sinks       %d (%d registers, %d macros)" [llength $sinks] $register_count $macro_count]

if {[llength $latencies]} {
    set ordered  [lsort -real -index 0 $latencies]
    set earliest [lindex $ordered 0]
    set latest   [lindex $ordered end]
    set maximum  [lindex $latest 0]
    set minimum  [lindex $earliest 0]
    set mean     [expr {[tcl::mathop::+ {*}[lmap item $latencies { lindex $item 0 }]] / [llength $latencies]}]
    set skew     [expr {$maximum - $minimum}]

    puts [format "insertion   max %7.1f  min %7.1f  mean %7.1f ps  limit %5.0f ps" $maximum $minimum $mean $insertion_limit]
    puts [format "skew        %7.1f ps  limit %5.0f ps" $skew $skew_limit]
    puts [format "latest      %7.1f ps  %s" $maximum [lindex $latest 1]]
    puts [format "earliest    %7.1f ps  %s" $minimum [lindex $earliest 1]]

    if {$maximum <= 0.0} {
        miss "insertion delay is zero, as of an ideal clock"
    }
    if {$maximum > $insertion_limit} {
        miss [format "insertion delay %.1f ps exceeds %.0f ps" $maximum $insertion_limit]
    }
    if {$skew > $skew_limit} {
        miss [format "skew %.1f ps exceeds %.0f ps" $skew $skew_limit]
    }
}

if {$misses} {
    puts "RESULT FAIL $corner $misses misses"
    exit 1
}
puts "RESULT PASS $corner"
