# ----------------------------------------------------------------------------
# scan_stitch.tcl   Scan chains stitched by location after placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set chain_count   16
set apb_chain     15
set port_buffer   BUFx2_ASAP7_75t_L
set chain_file    $::env(RESULTS_DIR)/3_scan_chains.txt

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

# The pclk side of the APB slave shifts on pclk, so its flops form a chain
# of their own and no chain crosses between the clocks.
set pclk_flops {}
foreach cell [all_registers -clock pclk -cells] {
    dict set pclk_flops [get_full_name $cell] 1
}

set core_flops {}
set apb_flops  {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box  [$inst getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set name [string map {\\ ""} [$inst getName]]
    if {[dict exists $pclk_flops $name]} {
        if {![string match u_apb.* $name]} {
            utl::error FLW 30 "pclk flop $name lies outside u_apb"
        }
        lappend apb_flops [list $x $y $inst]
    } else {
        lappend core_flops [list $x $y $inst]
    }
}
if {[llength $apb_flops] != [dict size $pclk_flops]} {
    utl::error FLW 31 "[dict size $pclk_flops] pclk registers but [llength $apb_flops] pclk scan flops"
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Each chain takes one column of the die, runs north along its west half and
# back south along its east half, so both ends lie near the south edge
# where the scan ports are.
proc column_order {flops} {
    set by_x  [lsort -real -index 0 $flops]
    set half  [expr {[llength $by_x] / 2}]
    set north [lsort -real -increasing -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
    set south [lsort -real -decreasing -index 1 [lrange $by_x $half end]]
    return [lmap entry [concat $north $south] { lindex $entry 2 }]
}

set core_chains [expr {$chain_count - 1}]
set by_x        [lsort -real -index 0 $core_flops]
set total       [llength $by_x]
set chains      {}
for {set index 0} {$index < $core_chains} {incr index} {
    set first [expr {$index * $total / $core_chains}]
    set last  [expr {($index + 1) * $total / $core_chains - 1}]
    lappend chains [column_order [lrange $by_x $first $last]]
}
lappend chains [column_order $apb_flops]
if {$apb_chain != [llength $chains] - 1} {
    utl::error FLW 32 "the pclk chain must be the last one"
}

# A synchronizer's first stage samples an asynchronous signal, so it must
# not drive a scan output. The nearest other flop moves to the end instead.
proc first_stage {inst} {
    regexp {sync\.stage1(\[[0-9]+\])?\$} [string map {\\ ""} [$inst getName]]
}
set ordered {}
foreach chain $chains {
    if {[first_stage [lindex $chain end]]} {
        for {set last [expr {[llength $chain] - 2}]} {$last > 0} {incr last -1} {
            if {![first_stage [lindex $chain $last]]} break
        }
        set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    }
    if {[first_stage [lindex $chain end]]} {
        utl::error FLW 33 "chain ends on a synchronizer first stage [[lindex $chain end] getName]"
    }
    lappend ordered $chain
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

proc port_location {bterm} {
    set box [$bterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) + 1.5}]
}

proc place_buffer {inst location} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set buffer_master [$db findMaster $port_buffer]
set channel [open $chain_file w]
puts $channel "# chain clock length scan_in scan_out, then the flops from scan_in on"

set index 0
foreach chain $ordered {
    set in_port  [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]

    # scan input, buffered at its port
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $in_port connect $in_net
    }
    set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    set link      [odb::dbNet_create $block "scan_in_link_$index"]
    [$in_buffer findITerm A] connect $in_net
    [$in_buffer findITerm Y] connect $link
    place_buffer $in_buffer [port_location $in_port]

    # flops, each SI on the QN ahead
    foreach inst $chain {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $link
        set link [[$inst findITerm QN] getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block "scan_link_[$inst getId]"]
            [$inst findITerm QN] connect $link
        }
    }

    # The RTL ties the scan output low, so the tie cell goes.
    set out_net [$out_port getNet]
    foreach iterm [$out_net getITerms] {
        if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$out_buffer findITerm A] connect $link
    [$out_buffer findITerm Y] connect $out_net
    place_buffer $out_buffer [port_location $out_port]

    set clock [expr {$index == $apb_chain ? "pclk" : "clk"}]
    puts $channel "chain $index $clock [llength $chain] scan_in\[$index\] scan_out\[$index\]"
    foreach inst $chain {
        puts $channel [string map {\\ ""} [$inst getName]]
    }
    utl::info FLW 34 "chain $index on $clock: [llength $chain] flops"
    incr index
}
close $channel

# Repair takes out buffers that it did not put in, so the port buffers are
# kept by dont_touch.
global_connect
set_dont_touch [get_cells {scan_in_buffer_* scan_out_buffer_*}]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# every SI on a chain link and every scan output driven by a flop chain
set open_inputs 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] eq [[$inst findITerm QN] getNet]} { incr open_inputs }
}
if {$open_inputs} {
    utl::error FLW 35 "$open_inputs scan flops still take their own output"
}
utl::info FLW 36 "$index chains written to $chain_file"
