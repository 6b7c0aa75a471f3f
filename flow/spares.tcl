# ----------------------------------------------------------------------------
# spares.tcl   Spare-cell clusters placed after global placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set flow_dir   [file dirname [file normalize [info script]]]
set sites_file $flow_dir/spares.txt

# cluster mix, one row of the cluster each
set cluster_rows {
    {flop SDFHx1 tie TIELOx1 inv2_0 INVx2}
    {aoi22 AOI22x1 oai22 OAI22x1 ao22 AO22x1 inv2_1 INVx2}
    {xor2 XOR2x1 nand2_0 NAND2x1 nand2_1 NAND2x1 inv4 INVx4}
    {nor2_0 NOR2x1 nor2_1 NOR2x1 buf2 BUFx2 buf4 BUFx4}
}
set cluster_width [expr {round(1.9 * $dbu)}]

# ----------------------------------------------------------------------------
# Rows and fixed cells
# ----------------------------------------------------------------------------

# rows by their lower edge
set ::rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::rows_at [$box yMin] $row
}

# Taps, end caps and port buffers are fixed before placement, and the
# clusters must not overlap them.
set ::fixed_at {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    dict lappend ::fixed_at [$box yMin] [list [$box xMin] [$box xMax]]
}

proc row_under {y x0 x1} {
    global rows_at
    if {![dict exists $rows_at $y]} { return NULL }
    foreach row [dict get $rows_at $y] {
        set box [$row getBBox]
        if {[$box xMin] <= $x0 && $x1 <= [$box xMax]} { return $row }
    }
    return NULL
}

proc span_free {y x0 x1} {
    global fixed_at
    if {![dict exists $fixed_at $y]} { return 1 }
    foreach span [dict get $fixed_at $y] {
        if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} { return 0 }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]
set scan_net  [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_net eq "NULL"} {
    utl::error FLW 50 "clk or scan_en has no net"
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

set channel [open $sites_file]
set clusters 0
set cells 0
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*#} $line] || [string trim $line] eq ""} continue
    lassign $line index x y region
    set center [expr {round($x * $dbu)}]
    set bottom [expr {round($y * $dbu)}]

    # first free site span of the cluster's width on all four rows, nearest the site
    set height [[lindex [dict get $::rows_at $bottom] 0] getBBox]
    set height [expr {[$height yMax] - [$height yMin]}]
    set start  ""
    foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 12 -12 15 -15 20 -20 25 -25 30 -30} {
        set x0 [expr {$center - $cluster_width / 2 + $shift * 54}]
        set x1 [expr {$x0 + $cluster_width}]
        set fits 1
        for {set level 0} {$level < 4} {incr level} {
            set row_y [expr {$bottom + $level * $height}]
            set row   [row_under $row_y $x0 $x1]
            if {$row eq "NULL" || ![span_free $row_y $x0 $x1]} { set fits 0; break }
        }
        if {$fits} { set start $x0; break }
    }
    if {$start eq ""} {
        utl::error FLW 51 "spare cluster $index at $x $y finds no free rows"
    }

    # cells left to right on each row, on the row's sites and in its orientation
    set low [odb::dbNet_create $block "spare_${index}_low"]
    for {set level 0} {$level < 4} {incr level} {
        set row_y   [expr {$bottom + $level * $height}]
        set row     [row_under $row_y $start [expr {$start + $cluster_width}]]
        set origin  [lindex [$row getOrigin] 0]
        set site    [[$row getSite] getWidth]
        set cursor  [expr {$origin + (($start - $origin + $site - 1) / $site) * $site}]
        foreach {kind cell} [lindex $cluster_rows $level] {
            set master [$db findMaster ${cell}_ASAP7_75t_L]
            set inst   [odb::dbInst_create $block $master "spare_${index}_$kind"]
            $inst setOrient [$row getOrient]
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus FIRM
            set cursor [expr {$cursor + [$master getWidth]}]
            incr cells

            # inputs on the tie cell, outputs open; a flop keeps its clock,
            # scan enable and chain
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} continue
                set pin  [$mterm getName]
                set term [$inst findITerm $pin]
                if {$kind eq "tie"} {
                    $term connect $low
                } elseif {$kind eq "flop"} {
                    switch $pin {
                        CLK     { $term connect $clock_net }
                        SE      { $term connect $scan_net }
                        D       { $term connect $low }
                    }
                } elseif {[$mterm getIoType] eq "INPUT"} {
                    $term connect $low
                }
            }
        }
    }
    # Repair would give each pin of a wide tie net a tie cell of its own, so
    # the net is kept as it is by dont_touch; a change lifts that first.
    $low setDoNotTouch 1
    incr clusters
}
close $channel

global_connect
utl::info FLW 52 "$clusters spare clusters, $cells cells"
