# ----------------------------------------------------------------------------
# apply.tcl   ECO edits on the routed base, placed, clocked and routed
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block   [ord::get_db_block]
set db      [ord::get_db]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

proc plain {name} { string map {\\ ""} $name }

# ----------------------------------------------------------------------------
# Base as it stands
# ----------------------------------------------------------------------------

array set instance_of {}
array set net_of {}
foreach inst [$block getInsts] { set instance_of([plain [$inst getName]]) $inst }
foreach net [$block getNets] { set net_of([plain [$net getName]]) $net }

set base_status {}
foreach inst [$block getInsts] {
    dict set base_status [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
}

# Routes of nets that the edits touch are replaced, the others stay.
global_route -start_incremental

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set touched  {}
set added    {}
set new_flops {}
set removed  0

proc touch {net} {
    global touched
    if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}

proc find_instance {name} {
    global instance_of
    if {![info exists instance_of($name)]} { utl::error FLW 70 "the edits name $name, which is no instance" }
    return $instance_of($name)
}

proc find_net {name} {
    global net_of
    if {![info exists net_of($name)]} { utl::error FLW 71 "the edits name $name, which is no net" }
    return $net_of($name)
}

proc find_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { utl::error FLW 72 "[$inst getName] has no pin $pin" }
    return $iterm
}

proc rewire {iterm net} {
    set held [[$iterm getInst] isDoNotTouch]
    if {$held} { [$iterm getInst] setDoNotTouch 0 }
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    if {$net ne "NULL"} {
        $iterm connect $net
        touch $net
    }
    if {$held} { [$iterm getInst] setDoNotTouch 1 }
}

proc create_instance {name master_name} {
    global block db instance_of added
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { utl::error FLW 73 "no cell $master_name in the libraries" }
    set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
    set instance_of($name) $inst
    lappend added $inst
    return $inst
}

set channel [open $::env(ECO_EDITS)]
set edits [split [read $channel] \n]
close $channel

foreach line $edits {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [split $line " "]
    set kind  [lindex $words 0]
    switch -- $kind {
        cell {
            create_instance [lindex $words 1] [lindex $words 2]
        }
        flop {
            set inst [create_instance [lindex $words 1] [lindex $words 2]]
            lappend new_flops [list $inst [lindex $words 3]]
        }
        net {
            set name [lindex $words 1]
            set net_of($name) [odb::dbNet_create $block $name]
        }
        connect {
            rewire [find_pin [find_instance [lindex $words 1]] [lindex $words 2]] [find_net [lindex $words 3]]
        }
        disconnect {
            rewire [find_pin [find_instance [lindex $words 1]] [lindex $words 2]] NULL
        }
        remove - unflop {
            set inst [find_instance [lindex $words 1]]
            if {$kind eq "unflop"} {
                lappend removed_flops [plain [$inst getName]]
                continue
            }
            foreach iterm [$inst getITerms] { touch [$iterm getNet] }
            odb::dbInst_destroy $inst
            incr removed
        }
        default {
            utl::error FLW 74 "unknown edit $kind"
        }
    }
}
utl::info FLW 75 "[llength $added] cells added, $removed removed by the edits"

# ----------------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the pins that it connects to, so that
# it lies beside the logic it changes. Cells that meet only other new cells
# take their places from those in later passes.
set core [$block getCoreArea]
set placed {}
for {set pass 0} {$pass < 12} {incr pass} {
    set progress 0
    foreach inst $added {
        if {[dict exists $placed $inst]} continue
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[lsearch -exact $added $neighbour] >= 0 && ![dict exists $placed $neighbour]} continue
                set box [$neighbour getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
            }
        }
        if {$count == 0} continue
        $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
        $inst setPlacementStatus PLACED
        dict set placed $inst 1
        incr progress
    }
    if {!$progress} break
}
foreach inst $added {
    if {![dict exists $placed $inst]} {
        $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
        $inst setPlacementStatus PLACED
    }
}

# ----------------------------------------------------------------------------
# Clock leaves and scan chains of new flops
# ----------------------------------------------------------------------------

# The port or cell behind a clock net, through the tree's buffers and
# inverters, named as the edits name clock roots.
proc clock_root {net} {
    for {set step 0} {$step < 200} {incr step} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            if {[llength $bterms]} { return "port:[plain [[lindex $bterms 0] getName]]" }
            return "none"
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|CLKBUF|HB)} [[$inst getMaster] getName]]} {
            return "cell:[plain [$inst getName]]"
        }
        set net [[$inst findITerm A] getNet]
    }
    return "none"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# chains as the base left them
set chains {}
set chain_of {}
set channel [open $::env(ECO_CHAINS)]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match "#*" $line]} continue
    if {[lindex $line 0] eq "chain"} {
        set index [lindex $line 1]
        dict set chains $index header $line
        dict set chains $index flops {}
        continue
    }
    dict set chains $index flops [linsert [dict get $chains $index flops] end $line]
    dict set chain_of $line $index
}
close $channel

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $added $inst] < 0} {
        lappend scan_flops $inst
    }
}

# The element after a flop in its chain: the SI of the next flop or the
# scan output buffer.
proc next_input {index position} {
    global chains block
    set flops [dict get $chains $index flops]
    if {$position + 1 < [llength $flops]} {
        return [[find_instance [lindex $flops [expr {$position + 1}]]] findITerm SI]
    }
    return [[$block findInst "scan_out_buffer_$index"] findITerm A]
}

foreach entry $new_flops {
    lassign $entry inst root
    lassign [centre $inst] x y

    # nearest flop on the same clock root
    set ranked {}
    foreach other $scan_flops {
        lassign [centre $other] other_x other_y
        lappend ranked [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other]
    }
    set neighbour NULL
    foreach candidate [lsort -real -index 0 $ranked] {
        set other [lindex $candidate 1]
        set name [plain [$other getName]]
        if {![dict exists $chain_of $name]} continue
        if {[clock_root [[$other findITerm CLK] getNet]] eq $root} {
            set neighbour $other
            break
        }
    }
    if {$neighbour eq "NULL"} {
        utl::error FLW 76 "no scan flop on clock $root for [$inst getName]"
    }

    # its clock leaf and scan enable
    rewire [$inst findITerm CLK] [[$neighbour findITerm CLK] getNet]
    rewire [$inst findITerm SE] [[$neighbour findITerm SE] getNet]

    # into the chain right after the neighbour
    set name     [plain [$neighbour getName]]
    set index    [dict get $chain_of $name]
    set position [lsearch -exact [dict get $chains $index flops] $name]
    set after    [next_input $index $position]
    set link     [$after getNet]
    rewire [$inst findITerm SI] $link
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "scan_link_[$inst getId]"]
        [$inst findITerm QN] connect $output
    }
    rewire $after $output
    set new_name [plain [$inst getName]]
    dict set chains $index flops [linsert [dict get $chains $index flops] [expr {$position + 1}] $new_name]
    dict set chain_of $new_name $index
    utl::info FLW 77 "$new_name on the leaf [[[$neighbour findITerm CLK] getNet] getName], chain $index after $name"
}

# Removed flops leave their chain: the next element takes their scan input.
if {[info exists removed_flops]} {
    foreach name $removed_flops {
        set inst     [find_instance $name]
        set index    [dict get $chain_of $name]
        set position [lsearch -exact [dict get $chains $index flops] $name]
        set after    [next_input $index $position]
        rewire $after [[$inst findITerm SI] getNet]
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
        odb::dbInst_destroy $inst
        dict set chains $index flops [lreplace [dict get $chains $index flops] $position $position]
        incr removed
    }
}

# chain file of the revision
set channel [open $results/4_scan_chains.txt w]
puts $channel "# chain clock length scan_in scan_out, then the flops from scan_in on"
dict for {index chain} $chains {
    set header [dict get $chain header]
    set flop_names [dict get $chain flops]
    puts $channel [join [lreplace $header 3 3 [llength $flop_names]] " "]
    foreach name $flop_names { puts $channel $name }
}
close $channel

# nets left without pins
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------

# Every base cell is locked while the new cells are legalized, so that only
# these move, and placed again afterwards. New cells keep two sites free on
# each side, so that a cluster of them leaves room for its wires.
remove_fillers
set_placement_padding -instances [get_cells [lmap inst $added { $inst getName }]] -left 2 -right 2
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

foreach inst $added {
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global_connect

global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Timing repair of the changed paths
# ----------------------------------------------------------------------------

# Repair may size and buffer only what the edits made: base cells and the
# nets among them are held by dont_touch for the while, and locked.
set held_cells {}
set held_nets {}
set base_cells {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} continue
    lappend base_cells $inst
    if {[$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held_cells $inst
}
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isDoNotTouch] || [$net isSpecial]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
set locked {}
foreach inst $base_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_route -start_incremental
# Slew, load and fanout first: copied cells keep the drive strengths that
# synthesis gave them, and some now drive the loads of a base net.
repair_design
repair_timing -setup -setup_margin 0.0 -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental

foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# nets of the cells that repair put in
foreach inst [$block getInsts] {
    if {[dict exists $base_status [$inst getName]] || [lsearch -exact $added $inst] >= 0} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    lappend added $inst
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The detailed router keeps a net's old wires, so every net whose pins
# changed loses them and is routed again.
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
utl::info FLW 78 "$rerouted nets to route again"

proc violations {report} {
    set channel [open $report]
    set count [regexp -all -line {^violation type} [read $channel]]
    close $channel
    return $count
}

# The route is held to 20 minutes, because a crowded patch can take an hour
# to close. A second call goes on from the wires of the first, but it made
# a patch of 420 violations worse, so none is made.
set drc_report $reports/eco_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 -droute_time_limit 1200
utl::info FLW 80 "[violations $drc_report] routing violations left"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------------
# Threshold swaps on the paths that still miss
# ----------------------------------------------------------------------------

# The changed logic lengthens base paths whose cells repair may not touch. A
# cell of the same function and footprint at the lower threshold keeps its
# place, pins and wires, so on the routed and extracted layout the
# combinational cells of each path that misses setup by less than a margin
# go to SLVT, a few rounds over, and a swap that costs a hold path its margin
# is taken back. The margin covers the difference between this extraction and
# sign-off's (on the base, sign-off read 5 ps more setup slack than this).
if {![info exists ::env(RCX_RULES)] || ![file exists $::env(RCX_RULES)]} {
    utl::error FLW 84 "no extraction rules (RCX_RULES) for the threshold swaps"
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
proc vt_twin {name} {
    if {[regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> stem]} { return "${stem}_ASAP7_75t_SL" }
    return ""
}

proc path_cells {paths} {
    set found {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            foreach cell [get_cells -quiet -of_objects $pin] { dict set found [get_full_name $cell] $cell }
        }
    }
    return $found
}

set swapped {}
set setup_floor 10.0
set hold_floor 5.0
for {set round 1} {$round <= 8} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1 -slack_max $setup_floor]
    if {![llength $paths]} break
    set count 0
    dict for {name cell} [path_cells $paths] {
        if {[dict exists $swapped $name]} continue
        set master [get_property $cell ref_name]
        if {[regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} $master]} continue
        set twin [vt_twin $master]
        if {$twin eq ""} continue
        set target [lindex [get_lib_cells -quiet */$twin] 0]
        if {$target eq ""} continue
        replace_cell $cell $target
        dict set swapped $name $master
        incr count
    }
    set worst [sta::worst_slack -max]
    utl::info FLW 81 "threshold round $round: [llength $paths] endpoints under the margin, $count cells to SLVT, worst setup slack [format %.1f $worst]"
    if {!$count} break
}
for {set round 1} {$round <= 4} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 3000 -endpoint_path_count 1 -slack_max $hold_floor]
    set count 0
    dict for {name cell} [path_cells $paths] {
        if {![dict exists $swapped $name]} continue
        set master [dict get $swapped $name]
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        dict unset swapped $name
        incr count
    }
    utl::info FLW 82 "hold round $round: $count swaps taken back"
    if {!$count} break
}
utl::info FLW 83 "[dict size $swapped] cells swapped to SLVT"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Figures and hand-off
# ----------------------------------------------------------------------------

set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_status $name] || [[$inst getMaster] getType] ne "CORE"} continue
    lassign [dict get $base_status $name] status location master
    if {[$inst getLocation] ne $location} { incr moved }
    if {[[$inst getMaster] getName] ne $master} { incr resized }
}
set channel [open $reports/eco_figures.txt w]
puts $channel "cells_added    [llength $added]"
puts $channel "cells_removed  $removed"
puts $channel "cells_moved    $moved"
puts $channel "cells_resized  $resized"
puts $channel "nets_rerouted  $rerouted"
close $channel
utl::info FLW 79 "[llength $added] added, $removed removed, $moved moved, $resized resized, $rerouted nets rerouted"

orfs_write_db $results/6_1_fill.odb
file copy -force $::env(ECO_SDC) $results/6_1_fill.sdc
file copy -force $::env(ECO_SDC) $results/5_route.sdc
