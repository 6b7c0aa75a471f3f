# ----------------------------------------------------------------------------
# scan_reorder.tcl   Scan chains regrouped by clock leaf after the tree
# ----------------------------------------------------------------------------

set block        [ord::get_db_block]
set placed_file  $::env(RESULTS_DIR)/3_scan_chains.txt
set chain_file   $::env(RESULTS_DIR)/4_scan_chains.txt

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

# The chain file names the flops as the netlist does, without escapes.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [string map {\\ ""} [$inst getName]] $inst
    }
}

set chains {}
set channel [open $placed_file]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match "#*" $line]} continue
    if {[lindex $line 0] eq "chain"} {
        set index [lindex $line 1]
        dict set chains $index header $line
        dict set chains $index flops {}
        continue
    }
    if {![dict exists $scan_flops $line]} {
        utl::error FLW 60 "chain $index names $line, which is no scan flop of the design"
    }
    dict with chains $index { lappend flops [dict get $scan_flops $line] }
}
close $channel

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# A chain keeps its flops and its way through its column, but the flops of
# one clock leaf now follow each other, in the order in which the way first
# meets the leaf. Links inside a leaf see almost no skew, so the hold repair
# pads far fewer of them.
proc leaf_order {flops} {
    set groups {}
    foreach inst $flops {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        dict lappend groups $leaf $inst
    }
    return [concat {*}[dict values $groups]]
}

proc first_stage {inst} {
    regexp {sync\.stage1(\[[0-9]+\])?\$} [string map {\\ ""} [$inst getName]]
}

# ----------------------------------------------------------------------------
# Restitch
# ----------------------------------------------------------------------------

proc link_net {inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_link_[$inst getId]"]
        $output connect $net
    }
    return $net
}

set channel [open $chain_file w]
puts $channel "# chain clock length scan_in scan_out, then the flops from scan_in on"
set links 0
dict for {index chain} $chains {
    set ordered [leaf_order [dict get $chain flops]]
    if {[first_stage [lindex $ordered end]]} {
        for {set last [expr {[llength $ordered] - 2}]} {$last > 0} {incr last -1} {
            if {![first_stage [lindex $ordered $last]]} break
        }
        set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
    }

    # first SI from the scan input buffer, then each SI from the QN ahead
    set link [[[$block findInst "scan_in_buffer_$index"] findITerm Y] getNet]
    foreach inst $ordered {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $link
        set link [link_net $inst]
        incr links
    }
    # The port buffer is held by dont_touch, which is lifted for the rewiring.
    set out_buffer [$block findInst "scan_out_buffer_$index"]
    $out_buffer setDoNotTouch 0
    set out_input [$out_buffer findITerm A]
    $out_input disconnect
    $out_input connect $link
    $out_buffer setDoNotTouch 1

    puts $channel [dict get $chain header]
    foreach inst $ordered {
        puts $channel [string map {\\ ""} [$inst getName]]
    }
}
close $channel

# Buffers that placement repair put on the old links now drive nothing.
set removed 0
for {set pass 0} {$pass < 8} {incr pass} {
    set idle {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master] || [$inst isDoNotTouch]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} { lappend idle $inst }
    }
    if {![llength $idle]} break
    foreach inst $idle {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
}

# every SI on a chain link
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
        utl::error FLW 61 "[$inst getName] takes its own output after the reorder"
    }
}
utl::info FLW 62 "$links scan links regrouped by clock leaf, $removed idle buffers removed"
